# Comal-MXU floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]
check_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# core outline, whole sites and rows
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site_master eq "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# the die, not the core, keeps the aspect ratio: solve (a h - 2 m)(h - 2 m) = core area
if {$die_size eq {}} {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {(2 * (1 + $aspect_ratio) * $core_margin
                         + sqrt(pow(2 * (1 - $aspect_ratio) * $core_margin, 2) + 4 * $aspect_ratio * $core_target))
                        / (2 * $aspect_ratio)}]
  set die_width [expr {$die_height * $aspect_ratio}]
} else {
  lassign $die_size die_width die_height
}
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core" \
        $die_width $die_height $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro pins sit on M4 tracks when origins are whole M4 pitches
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]

# Round down to a site that is also on a track of a vertical layer. The router left pins unreached
# where the pin edge of a west-facing SRAM fell between tracks of the layer above its pins.
proc snap_down_to_track {value site_width layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [dict create]
  foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX] {
    dict set tracks $x 1
  }
  set x [snap_down $value $site_width]
  for {set step 0} {$step < 64} {incr step} {
    if {[dict exists $tracks [expr {round($x * $dbu)}]]} {
      return $x
    }
    set x [expr {$x - $site_width}]
  }
  error "floorplan: no site on a $layer_name track within 64 sites below $value um"
}

# Place one macro found by pattern, lower left corner in microns
proc place_bank {pattern master_name x y orientation} {
  set inst [single_instance $pattern $master_name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# feeder banks: outer column on the west edge facing east, inner column facing west
set feed [[ord::get_db] findMaster $feed_master]
set feed_width [expr {[$feed getWidth] / double($dbu)}]
set feed_height [expr {[$feed getHeight] / double($dbu)}]
set outer_x $core_x0
set inner_x [snap_up [expr {$outer_x + $feed_width + $feed_channel}] $site_width]
set bottom_y [snap_up $core_y0 $m4_pitch]
set top_y [snap_down [expr {$core_y1 - $feed_height}] $m4_pitch]

# A banks of their own size, where the settings name one
set a_master $feed_master
if {[info exists feed_a_master]} {
  set a_master $feed_a_master
}
set a_height [expr {[[[ord::get_db] findMaster $a_master] getHeight] / double($dbu)}]
set inner_a_y $bottom_y
if {[info exists feed_inner_a_below_b] && $feed_inner_a_below_b} {
  set inner_a_y [snap_down [expr {$top_y - 2 * $macro_halo - $a_height}] $m4_pitch]
  if {$inner_a_y < $bottom_y + $a_height + 2 * $macro_halo} {
    error "floorplan: the inner A bank at $inner_a_y um would face the outer one"
  }
}
dict with feed_banks {
  place_bank $outer_top $feed_master $outer_x $top_y MY
  place_bank $outer_bottom $a_master $outer_x $bottom_y MY
  place_bank $inner_top $feed_master $inner_x $top_y R0
  place_bank $inner_bottom $a_master $inner_x $inner_a_y R0
}
set feed_east [expr {$inner_x + $feed_width}]

# sum banks: pairs in the east corners, both facing west with rows between them
set sum [[ord::get_db] findMaster $sum_master]
set sum_width [expr {[$sum getWidth] / double($dbu)}]
set sum_height [expr {[$sum getHeight] / double($dbu)}]
set east_x [snap_down_to_track [expr {$core_x1 - $sum_width}] $site_width $pin_layer_vertical]
set west_x [snap_down_to_track [expr {$east_x - $sum_channel - $sum_width}] $site_width $pin_layer_vertical]
set north_y [snap_down [expr {$core_y1 - $sum_height}] $m4_pitch]
set south_y [snap_up $core_y0 $m4_pitch]
dict with sum_banks {
  place_bank $north_west $sum_master $west_x $north_y R0
  place_bank $north_east $sum_master $east_x $north_y R0
  place_bank $south_west $sum_master $west_x $south_y R0
  place_bank $south_east $sum_master $east_x $south_y R0
}
check_macros $macro_halo

# taps, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
check_taps $tap_limit

# Keep room for hold buffers along a macro's pin edge, clear of the end caps,
# which stand up to a site off the halo where rows snap to sites. A soft blockage
# keeps global placement out, while later legalization may still put buffers there.
set end_cap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set edge_clearance [expr {$end_cap_width + 2 * $site_width}]
set hold_buffer [[ord::get_db] findMaster $hold_buffer_master]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set room [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area}]
  set width [snap_up [expr {$room / ($place_density * ($y1 - $y0))}] $site_width]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu) + $macro_halo + $edge_clearance}]
  } else {
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo - $edge_clearance - $width}]
  }
  create_blockage -region [list $x0 $y0 [expr {$x0 + $width}] $y1] -soft
  puts [format "floorplan: %s keeps %.2f um by %.1f um at its pins for %d inputs" \
          [plain_name $inst] $width [expr {$y1 - $y0}] $inputs]
}

# scan flops in place of plain flops
source $flow_dir/scan.tcl
swap_scan_flops

# power grid
source $flow_dir/pdn.tcl

# Where the settings name a reference view, put every signal pin where that view has it, so that the
# level can stand in for the one the view describes. The shapes are copied exactly, since a pin
# placed by its centre rounds an odd width outward, past the die's edge.
if {[info exists pin_reference_lef]} {
  set reference_pins [dict create]
  set pin_name ""
  set handle [open $pin_reference_lef r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin_name $name
      set pin_layer ""
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {![dict exists $reference_pins $pin_name]} {
        dict set reference_pins $pin_name [list $pin_layer $x0 $y0 $x1 $y1]
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin_name} {
      set pin_name ""
    }
  }
  close $handle
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $reference_pins $name]} {
      error "floorplan: port $name has no pin in $pin_reference_lef"
    }
    lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  puts "floorplan: $placed pins placed as in $pin_reference_lef"
} elseif {[info exists pin_order_lef]} {
  # Where the settings name a view whose pin order is kept, each edge's pins go in that order into the
  # span between the macros on that edge. They keep the view's spacing where the span allows, are drawn
  # closer about the span's centre where it does not, and each stands on a track of its own layer.
  set macro_gap [expr {$macro_halo + 1.0}]
  set spans [dict create \
    left   [list [expr {$bottom_y + $a_height + $macro_gap}] [expr {$top_y - $macro_gap}]] \
    right  [list [expr {$south_y + $sum_height + $macro_gap}] [expr {$north_y - $macro_gap}]] \
    top    [list [expr {$feed_east + $macro_gap}] [expr {$west_x - $macro_gap}]] \
    bottom [list [expr {$feed_east + $macro_gap}] [expr {$west_x - $macro_gap}]]]
  set order_pins [read_lef_pins $pin_order_lef]
  lassign [dict get $order_pins SIZE] order_width order_height
  dict unset order_pins SIZE

  # view pins by edge, with their centres along it
  set edge_pins [dict create left {} right {} top {} bottom {}]
  dict for {name shape} $order_pins {
    lassign $shape layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: $pin_order_lef has a pin $name that the design lacks"
    }
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$x0 <= 0.0} {
      dict lappend edge_pins left [list $name [expr {($y0 + $y1) / 2.0}]]
    } elseif {abs($x1 - $order_width) < 0.001} {
      dict lappend edge_pins right [list $name [expr {($y0 + $y1) / 2.0}]]
    } elseif {$y0 <= 0.0} {
      dict lappend edge_pins bottom [list $name [expr {($x0 + $x1) / 2.0}]]
    } elseif {abs($y1 - $order_height) < 0.001} {
      dict lappend edge_pins top [list $name [expr {($x0 + $x1) / 2.0}]]
    } else {
      error "floorplan: pin $name of $pin_order_lef is on no edge"
    }
  }

  set placed 0
  dict for {edge pins} $edge_pins {
    set pins [lsort -real -index 1 $pins]
    set first [lindex $pins 0 1]
    set last [lindex $pins end 1]
    lassign [dict get $spans $edge] span_lo span_hi
    set scale [expr {min(1.0, ($span_hi - $span_lo) / ($last - $first))}]
    set centre [expr {($span_lo + $span_hi) / 2.0}]
    set horizontal_edge [expr {$edge in {top bottom}}]

    # Put every pin on the track nearest its scaled place and after the pin before it. Where that runs
    # past the span, draw the pins a little closer and try again.
    while {1} {
      set positions {}
      set previous -1.0
      foreach pin $pins {
        lassign $pin name along
        set layer [lindex [dict get $order_pins $name] 0]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set grid_values [expr {$horizontal_edge ? [$grid getGridX] : [$grid getGridY]}]
        set track_offset [expr {[lindex $grid_values 0] / double($dbu)}]
        set track_pitch [expr {([lindex $grid_values 1] - [lindex $grid_values 0]) / double($dbu)}]
        set target [expr {$centre + ($along - ($first + $last) / 2.0) * $scale}]
        set track [expr {round(($target - $track_offset) / $track_pitch)}]
        while {$track_offset + $track * $track_pitch <= $previous} {
          incr track
        }
        set previous [expr {$track_offset + $track * $track_pitch}]
        lappend positions $previous
      }
      if {[lindex $positions 0] >= $span_lo && $previous <= $span_hi} {
        break
      }
      set scale [expr {$scale * 0.98}]
      if {$scale < 0.25} {
        error "floorplan: the $edge pins do not fit between $span_lo and $span_hi um"
      }
    }

    foreach pin $pins position $positions {
      lassign $pin name along
      lassign [dict get $order_pins $name] layer x0 y0 x1 y1
      set tech_layer [[ord::get_db_tech] findLayer $layer]

      # the view's shape, moved to the new edge and position
      set half_length [expr {($horizontal_edge ? $x1 - $x0 : $y1 - $y0) / 2.0}]
      set depth [expr {$horizontal_edge ? $y1 - $y0 : $x1 - $x0}]
      switch $edge {
        left   {set box [list 0.0 [expr {$position - $half_length}] $depth [expr {$position + $half_length}]]}
        right  {set box [list [expr {$die_width - $depth}] [expr {$position - $half_length}] $die_width [expr {$position + $half_length}]]}
        bottom {set box [list [expr {$position - $half_length}] 0.0 [expr {$position + $half_length}] $depth]}
        top    {set box [list [expr {$position - $half_length}] [expr {$die_height - $depth}] [expr {$position + $half_length}] $die_height]}
      }
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      lassign $box bx0 by0 bx1 by1
      odb::dbBox_create $bpin $tech_layer [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
        [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
    puts [format "floorplan: %d %s pins in order from %.3f to %.3f um, spacing scaled by %.3f" \
            [llength $pins] $edge [lindex $positions 0] [lindex $positions end] $scale]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "floorplan: port [$bterm getName] has no pin in $pin_order_lef"
    }
  }
  puts "floorplan: $placed pins placed in the order of $pin_order_lef"
} else {
  # pin regions between the macros on each edge
  set macro_gap [expr {$macro_halo + 1.0}]
  set west_span [list [expr {$bottom_y + $feed_height + $macro_gap}] [expr {$top_y - $macro_gap}]]
  set east_span [list [expr {$south_y + $sum_height + $macro_gap}] [expr {$north_y - $macro_gap}]]
  set middle_span [list [expr {$feed_east + $macro_gap}] [expr {$west_x - $macro_gap}]]
  set regions [dict create \
    left   "left:[join $west_span -]" \
    right  "right:[join $east_span -]" \
    top    "top:[join $middle_span -]" \
    bottom "bottom:[join $middle_span -]"]
  set edge_ports [dict create left {} right {} top {} bottom {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge ""
    foreach {side patterns} $pin_edges {
      foreach pattern $patterns {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {$edge eq ""} {
      error "port $name has no edge"
    }
    dict lappend edge_ports $edge $name
  }

  # Put a pin on the nearest free track of an edge
  proc place_port_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }

  # clock at the middle of the south edge, below the trunk
  place_port_pin $clock_pin $pin_layer_vertical [expr {$die_width / 2}] 0

  # scan pins in chain order along the north edge, each pair above its chain
  lassign $middle_span scan_x0 scan_x1
  set scan_step [expr {($scan_x1 - $scan_x0) / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$scan_x0 + ($chain + 0.5) * $scan_step}]
    place_port_pin "$scan_in_port\[$chain\]" $pin_layer_vertical [expr {$x - 1.0}] $die_height
    place_port_pin "$scan_out_port\[$chain\]" $pin_layer_vertical [expr {$x + 1.0}] $die_height
  }

  # remaining pins by edge
  foreach {edge names} $edge_ports {
    set free {}
    foreach name $names {
      if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
        lappend free $name
      }
    }
    if {[llength $free]} {
      set_io_pin_constraint -pin_names $free -region [dict get $regions $edge]
    }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# floorplan checks
check_macros $macro_halo
check_supplies {VDD VSS} 1

# floorplan database and views
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
write_verilog $results_dir/floorplan.v
puts "floorplan: done"
