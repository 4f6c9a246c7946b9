# Comal-MXU placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Where the settings hold the PE rows to halves of the array, fence them there for global placement.
# The fences span the core's height between the feeder and the sum banks, split at the middle row
# edge, and take the PE cells' share of the free area, so that the PE cells and the rest stand at
# one density.
set fences {}
if {[info exists row_regions]} {
  set bands [expr {[info exists row_bands] && $row_bands}]
  set seeds {}
  dict for {region rows} $row_regions {
    foreach row $rows {
      lappend seeds [format $row_pattern $row] [expr {$bands ? "row$row" : $region}]
    }
  }
  if {[info exists east_units]} {
    foreach pattern $east_units {
      lappend seeds $pattern east
    }
  }
  lappend seeds *.* other
  set units [units_by_vote $seeds {clk hclk rst_n hresetn scan_*} {CLK SI SE GCLK} $vote_fanout_limit]
  set unit_area [dict create array 0 east 0 other 0]
  dict for {name unit} $units {
    set master [[$block findInst $name] getMaster]
    set in_array [expr {[dict exists $row_regions $unit] || [string match row* $unit]}]
    dict incr unit_area [expr {$in_array ? "array" : ($unit eq "east" ? "east" : "other")}] \
      [expr {[$master getWidth] * [$master getHeight]}]
  }
  dict set unit_area other [expr {[dict get $unit_area other] + [dict get $unit_area east]}]

  # free area of the core, less the macros and their halos
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set array_x0 $core_x0
  set array_x1 [expr {[$core xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set free [expr {$free - ([$box dx] / double($dbu) + 2 * $macro_halo) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
    if {[$box xCenter] < [$core xCenter]} {
      set array_x0 [expr {max($array_x0, [$box xMax] / double($dbu) + $macro_halo)}]
    } else {
      set array_x1 [expr {min($array_x1, [$box xMin] / double($dbu) - $macro_halo)}]
    }
  }
  set array_share [expr {[dict get $unit_area array] / double([dict get $unit_area array] + [dict get $unit_area other])}]
  set fence_width [expr {$free * $array_share / ($core_y1 - $core_y0)}]
  set fence_x0 [expr {$array_x0 + $fence_west_gap}]

  # Where the settings size the fences from the array's own room, they span it to a gap before the
  # east halos, and the PE cells' density in them is reported.
  if {[info exists fence_east_gap]} {
    set fence_width [expr {$array_x1 - $fence_east_gap - $fence_x0}]
  }

  # Where the east units are fenced too, the PE fences and the east fence share the width between
  # the west band and the east core edge, so that the PE cells and the east units stand at one density.
  if {[info exists east_units]} {
    set fence_height [expr {$core_y1 - $core_y0}]
    set east_macros 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xCenter] > [$core xCenter]} {
          set east_macros [expr {$east_macros + ([$box dx] / double($dbu) + 2 * $macro_halo) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
        }
      }
    }
    set shared_width [expr {[$core xMax] / double($dbu) - $fence_x0 - $fence_east_gap}]
    set pe_area [expr {[dict get $unit_area array] / double($dbu * $dbu)}]
    set east_area [expr {[dict get $unit_area east] / double($dbu * $dbu)}]
    set fence_width [expr {$pe_area * ($shared_width * $fence_height - $east_macros) / ($fence_height * ($pe_area + $east_area))}]
  }
  set fence_x1 [expr {$fence_x0 + $fence_width}]
  if {$fence_x1 > $array_x1} {
    error [format "placement: array fences of %.1f um do not fit between %.1f and %.1f um" $fence_width $fence_x0 $array_x1]
  }
  puts [format "placement: PE cells are %.1f%% of the cell area, fences %.1f um wide, %.1f um of room" \
          [expr {100 * $array_share}] $fence_width [expr {$array_x1 - $fence_x0}]]
  puts [format "placement: PE cells take %.1f%% of the fences" \
          [expr {100.0 * [dict get $unit_area array] / ($dbu * $dbu) / ($fence_width * ($core_y1 - $core_y0))}]]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set middle_y [expr {$core_y0 + round(($core_y1 - $core_y0) / $row_height / 2) * $row_height}]
  set fence_boxes [dict create \
    upper [list $fence_x0 $middle_y $fence_x1 $core_y1] \
    lower [list $fence_x0 $core_y0 $fence_x1 $middle_y]]

  # With row bands, each PE row takes its own band of the fence, row 0 at the top and row 7 at the
  # bottom, each band a whole number of rows. A row's drain chain then ends at the array's east edge
  # beside its sum unit, and the sum unit's row buffers are not drawn west to a row's far end.
  if {$bands} {
    set row_count [llength [concat {*}[dict values $row_regions]]]
    set site_rows [expr {round(($core_y1 - $core_y0) / $row_height)}]
    for {set row 0} {$row < $row_count} {incr row} {
      set band_y1 [expr {$core_y1 - round($site_rows * $row / double($row_count)) * $row_height}]
      set band_y0 [expr {$core_y1 - round($site_rows * ($row + 1) / double($row_count)) * $row_height}]
      dict set fence_boxes row$row [list $fence_x0 $band_y0 $fence_x1 $band_y1]
    }
  }

  # Where the settings name the east units, their cells are fenced into the band between the PE
  # fences and the east core edge, around the sum banks, so that global placement cannot spread
  # them into the free rows of the west band, far from their SRAMs and the result port.
  if {[info exists east_units]} {
    set east_x0 [expr {$fence_x1 + $fence_east_gap}]
    set east_box [list $east_x0 $core_y0 [expr {[$core xMax] / double($dbu)}] $core_y1]
    set east_free [expr {([$core xMax] / double($dbu) - $east_x0) * ($core_y1 - $core_y0)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xCenter] > [$core xCenter]} {
          set east_free [expr {$east_free - ([$box dx] / double($dbu) + 2 * $macro_halo) * ([$box dy] / double($dbu) + 2 * $macro_halo)}]
        }
      }
    }
    puts [format "placement: east units take %.0f um2 of %.0f um2 free in the east band, %.1f%%" \
            [expr {[dict get $unit_area east] / double($dbu * $dbu)}] $east_free \
            [expr {100.0 * [dict get $unit_area east] / ($dbu * $dbu) / $east_free}]]
    lappend fences [create_fence east $east_box [dict keys [dict filter $units value east]]]
  }

  dict for {region rows} $row_regions {
    if {$bands} {
      foreach row $rows {
        set members [dict keys [dict filter $units value row$row]]
        lappend fences [create_fence row$row [dict get $fence_boxes row$row] $members]
      }
    } else {
      set members [dict keys [dict filter $units value $region]]
      lappend fences [create_fence $region [dict get $fence_boxes $region] $members]
    }
  }
}

# timing-driven global placement, routability-driven too where the settings ask
if {[info exists place_routability] && $place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
remove_fences $fences

# Find the driver of a cell's input that a register drives through single-input cells, or NULL where
# not exactly one input does. The gate enables join the raw reset in front of each gate, whose side
# comes from the port.
proc register_side {cell} {
  set found {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    for {set depth 0} {$driver ne "NULL" && $depth < 4} {incr depth} {
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend found [net_driver [$iterm getNet]]
        break
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set driver [net_driver [[lindex $inputs 0] getNet]]
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# clock gates at the centroid of their registers, enable flops beside them
set gates {}
foreach inst [instances_matching $clock_gate_pattern] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] != $clock_gate_count} {
  error "placement: [llength $gates] clock gates found, $clock_gate_count expected"
}
set gate_centres [dict create]
foreach gate $gates {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach iterm [[[instance_pin $gate GCLK] getNet] getITerms] {
    if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [instance_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "placement: clock gate [plain_name $gate] drives no register"
  }
  set x [expr {round($sum_x / $registers * $dbu)}]
  set y [expr {round($sum_y / $registers * $dbu)}]
  dict set gate_centres $gate [list $x $y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # the enable register and the cells between it and the gate move to the gate's west side
  set beside_x $x
  set driver [net_driver [[instance_pin $gate ENA] getNet]]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    set beside_x [expr {$beside_x - [[$cell getMaster] getWidth]}]
    $cell setLocation $beside_x $y
    $cell setPlacementStatus PLACED
    if {[is_flop $cell]} {
      break
    }
    set driver [register_side $cell]
  }
  if {$driver eq "NULL"} {
    error "placement: the enable of clock gate [plain_name $gate] comes from no register"
  }
  puts [format "placement: %s at (%.1f, %.1f) um, centroid of %d registers, enable from %s" \
          [plain_name $gate] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $registers \
          [plain_name [$driver getInst]]]
}

# Where the settings plan spare cells, add their clusters now, so that the spare flops join the scan
# chains of their clocks. Clusters in the array keep to the row band of their anchor.
set spare_cells [dict create]
if {[info exists spare_prefix]} {
  set bands {}
  if {[info exists fence_boxes]} {
    dict for {name box} $fence_boxes {
      if {[string match row* $name]} {
        lappend bands $box
      }
    }
  }
  set spare_cells [place_spare_clusters [spare_clusters $bands]]
}

# scan chains by location
source $flow_dir/scan.tcl
stitch_scan_chains

# a tie cell beside each tied pin, then electrical repair and legal placement
foreach tie_pin $tie_pins {
  repair_tie_fanout */$tie_pin
}
if {[dict size $spare_cells]} {
  tie_spare_inputs $spare_cells
}
estimate_parasitics -placement
repair_design
detailed_placement

# Legalization may push a PE cell one row across the middle edge once the fences are gone. Move each
# such cell three rows into its own half, clear of the full rows at the edge, and legalize again.
if {[info exists row_regions]} {
  set middle_dbu [expr {round($middle_y * $dbu)}]
  set returned 0
  dict for {region rows} $row_regions {
    foreach row $rows {
      foreach inst [instances_matching [format $row_pattern $row]] {
        set box [$inst getBBox]
        if {$region eq "upper" && [$box yMin] < $middle_dbu} {
          $inst setLocation [$box xMin] [expr {$middle_dbu + 2 * [$box dy]}]
          incr returned
        } elseif {$region eq "lower" && [$box yMax] > $middle_dbu} {
          $inst setLocation [$box xMin] [expr {$middle_dbu - 3 * [$box dy]}]
          incr returned
        }
      }
    }
  }
  if {$returned > 0} {
    detailed_placement
  }
  puts "placement: $returned PE cells moved back into their halves"
}
global_connect

# legalized clock gates against their centroids
dict for {gate centre} $gate_centres {
  lassign $centre x y
  lassign [$gate getLocation] legal_x legal_y
  puts [format "placement: %s legal %.1f um from its centroid" [plain_name $gate] \
          [expr {hypot($legal_x - $x, $legal_y - $y) / $dbu}]]
}

# placement checks
check_legal_placement
check_macros $macro_halo
check_halos $macro_halo
check_supplies {VDD VSS} 0
check_constraints

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $results_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage

# placed database and views
write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
puts "placement: done"
