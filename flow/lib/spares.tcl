# Spare cells

# Name a spare cell by its cluster, kind and index
proc spare_name {cluster master_name index} {
  global spare_prefix
  set kind [string tolower [lindex [split $master_name x] 0]]
  return "${spare_prefix}${cluster}_${kind}_$index"
}

# Boxes in microns that a cluster must not stand in: each macro with its halo and a margin
proc spare_blocked_boxes {margin} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set clearance [expr {$macro_halo + $margin}]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
                        [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
  }
  return $boxes
}

# Move a point out of the blocked boxes by the shortest way that stays inside the core
proc spare_clear_point {x y boxes core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set start_x $x
  set start_y $y
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set ways {}
      if {$x0 > $core_x0} {
        lappend ways [list [expr {$x - $x0}] $x0 $y]
      }
      if {$x1 < $core_x1} {
        lappend ways [list [expr {$x1 - $x}] $x1 $y]
      }
      if {$y0 > $core_y0} {
        lappend ways [list [expr {$y - $y0}] $x $y0]
      }
      if {$y1 < $core_y1} {
        lappend ways [list [expr {$y1 - $y}] $x $y1]
      }
      lassign [lindex [lsort -real -index 0 $ways] 0] - x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }

  # Where boxes overlap, moving out of one lands in another. Take instead the nearest edge point of
  # any box that lies in the core and in no box.
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set edge_x [expr {min(max($start_x, $x0), $x1)}]
    set edge_y [expr {min(max($start_y, $y0), $y1)}]
    foreach point [list [list $x0 $edge_y] [list $x1 $edge_y] [list $edge_x $y0] [list $edge_x $y1]] {
      lassign $point point_x point_y
      if {$point_x <= $core_x0 || $point_x >= $core_x1 || $point_y <= $core_y0 || $point_y >= $core_y1} {
        continue
      }
      set free 1
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$point_x > $ox0 && $point_x < $ox1 && $point_y > $oy0 && $point_y < $oy1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend best [list [expr {hypot($point_x - $start_x, $point_y - $start_y)}] $point_x $point_y]
      }
    }
  }
  if {![llength $best]} {
    error [format "spares: no free place near (%.1f, %.1f) um" $start_x $start_y]
  }
  return [lrange [lindex [lsort -real -index 0 $best] 0] 1 2]
}

# Keep a cluster of the given height inside the band that holds its anchor
proc spare_clamp_to_band {x y height bands} {
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [expr {min(max($y, $y0 + $height / 2.0), $y1 - $height / 2.0)}]
    }
  }
  return $y
}

# Centroid in microns of the registers whose names match any of the patterns
proc spare_anchor {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [instance_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no register matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Clusters as a list of {name x y clock flops}: a grid over the core at the settings' pitch, whose
# clusters carry grid flops on the core clock, and the control clusters at their registers' centroids
proc spare_clusters {bands} {
  global spare_grid_pitch spare_grid_flops spare_control_clusters spare_cluster_height spare_margin
  global core_clock_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
                 [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set boxes [spare_blocked_boxes $spare_margin]

  # grid over the core
  set clusters {}
  set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_grid_pitch))}]
  set rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_grid_pitch))}]
  set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
  set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
      lassign [spare_clear_point $x $y $boxes $core] x y
      set y [spare_clamp_to_band $x $y $spare_cluster_height $bands]
      lappend clusters [list grid_${column}_$row $x $y $core_clock_name $spare_grid_flops]
    }
  }
  puts [format "spares: grid of %d by %d clusters at %.1f by %.1f um" $columns $rows $pitch_x $pitch_y]

  # control clusters beside the registers that a change in control logic is likeliest to touch
  foreach {name patterns clock flops} $spare_control_clusters {
    lassign [spare_anchor $patterns] x y registers
    lassign [spare_clear_point $x $y $boxes $core] x y
    set y [spare_clamp_to_band $x $y $spare_cluster_height $bands]
    lappend clusters [list $name $x $y $clock $flops]
    puts [format "spares: cluster %s at (%.1f, %.1f) um, centroid of %d registers" $name $x $y $registers]
  }
  return $clusters
}

# Create each cluster's flops and gates in rows around its anchor, flops on their clock's port net
# and the scan enable, and return the cells by cluster. The legalizer finds their sites.
proc place_spare_clusters {clusters} {
  global spare_gates spare_flop spare_cluster_width scan_enable_port
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set cells [dict create]
  set flop_count 0
  set gate_count 0
  foreach cluster $clusters {
    lassign $cluster name anchor_x anchor_y clock flops
    set clock_net [[$block findBTerm $clock] getNet]
    set members {}
    for {set index 0} {$index < $flops} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] [spare_name $name flop $index]]
      [instance_pin $inst CLK] connect $clock_net
      [instance_pin $inst SE] connect $enable_net
      lappend members $inst
      incr flop_count
    }
    foreach {master_name count} $spare_gates {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend members [odb::dbInst_create $block $master [spare_name $name $master_name $index]]
        incr gate_count
      }
    }

    # lay the members out in rows of the cluster's width, centred on the anchor
    set width [expr {round($spare_cluster_width * $dbu)}]
    set x0 [expr {round($anchor_x * $dbu) - $width / 2}]
    set y [expr {round($anchor_y * $dbu) - $row_height}]
    set x $x0
    foreach inst $members {
      set inst_width [[$inst getMaster] getWidth]
      if {$x + $inst_width > $x0 + $width && $x > $x0} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $inst_width
    }
    dict set cells $name $members
  }
  puts "spares: $flop_count flops and $gate_count gates in [llength $clusters] clusters"
  return $cells
}

# Tie every open input of the spare cells to tie cells of their own cluster, and keep the gates,
# the tie cells and their nets from repair
proc tie_spare_inputs {cells} {
  global spare_tie spare_tie_loads
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $spare_tie]
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  set tie_count 0
  set tied 0
  dict for {name members} $cells {
    set open {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend open $iterm
        }
      }
    }
    for {set first 0} {$first < [llength $open]} {incr first $spare_tie_loads} {
      set index [expr {$first / $spare_tie_loads}]
      set tie_name [spare_name $name $spare_tie $index]
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [instance_pin $tie $tie_pin] connect $net
      set loads [lrange $open $first [expr {$first + $spare_tie_loads - 1}]]
      foreach iterm $loads {
        $iterm connect $net
      }
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr tie_count
      incr tied [llength $loads]
    }
    foreach inst $members {
      if {![is_flop $inst]} {
        $inst setDoNotTouch 1
      }
    }
  }
  puts "spares: $tied inputs tied low by $tie_count tie cells"
}

# Clock group of a spare flop for the tree: its quarter of the core
proc spare_clock_group {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  set half [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
  return "spare_${half}_$side"
}
