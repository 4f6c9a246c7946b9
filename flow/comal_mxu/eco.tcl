# Comal-MXU ECO on the routed block

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set eco_database $::env(ECO_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_start [clock seconds]

# shift mode beside the functional one, both at both corners as sign-off reads them
read_constraints $::env(ECO_SHIFT_SDC) shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast}

# Worst setup and hold slack of each scene, and the cells' limits over all of them
proc timing_figures {scenes} {
  set figures [dict create]
  foreach {scene label} $scenes {
    dict set figures $label setup [sta::worst_slack -max -scene $scene]
    dict set figures $label hold [sta::worst_slack -min -scene $scene]
  }
  dict set figures limits slew [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout [sta::max_fanout_violation_count]
  return $figures
}

# Count what a repair must mend: negative setup slack in any scene, hold slack under the settings'
# floor (zero by default), or a broken limit
proc violations {figures} {
  set floor [expr {[info exists ::eco_hold_floor] ? $::eco_hold_floor : 0}]
  set count 0
  dict for {label values} $figures {
    dict for {kind value} $values {
      if {$label eq "limits"} {
        set failing [expr {$value > 0}]
      } elseif {$kind eq "hold"} {
        set failing [expr {$value < $floor}]
      } else {
        set failing [expr {$value < 0}]
      }
      if {$failing} {
        incr count
      }
    }
  }
  return $count
}

proc print_figures {title figures} {
  puts "eco: $title"
  dict for {label values} $figures {
    if {$label eq "limits"} {
      puts [format "  %-11s slew %d, capacitance %d, fanout %d" $label [dict get $values slew] \
              [dict get $values capacitance] [dict get $values fanout]]
    } else {
      puts [format "  %-11s setup %8.1f ps, hold %6.1f ps" $label [dict get $values setup] [dict get $values hold]]
    }
  }
}

# parasitics of the routed wires
extract_for_timing [file rootname $eco_database]

# Where the settings ask for it, read the constraints again on the extracted wires, as sign-off
# reads them, so that the port budgets refer to the clock tree as extracted.
if {[info exists eco_constraints_on_extraction] && $eco_constraints_on_extraction} {
  read_constraints $::env(LAYOUT_SDC) $::env(LAYOUT_MODE)
  read_constraints $::env(ECO_SHIFT_SDC) shift
}
set before [timing_figures $scenes]
print_figures "before, extracted" $before

# Write every endpoint's hold slack at the fast corner in functional mode on the extracted wires,
# to compare with the listing that routing wrote on the global routes.
report_checks -path_delay min -scenes fast -format end -group_path_count 100000 -endpoint_path_count 1 \
  -digits 2 > $results_dir/eco_hold_endpoints.rpt

# Pass the database on unchanged when nothing fails, unless the settings ask for hold buffers to be
# taken out
set removing [info exists eco_hold_removal_margin]
set restoring [expr {$removing && [info exists eco_hold_restore] && $eco_hold_restore}]
if {[violations $before] == 0 && !$removing} {
  puts "eco: no violation in either mode at either corner, nothing to change"
  write_db $eco_database
  puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
  exit 0
}

# Each cell's placement status, to put back once the changed cells are legalized
proc placement_statuses {} {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  return $statuses
}

# Legalize the changed cells alone, route every net of a changed cell and the nets given again, fill
# the rows, and return the router's markers and the wiring faults
proc route_changes {changed statuses extra_nets} {
  global results_dir route_overflow_limit signal_layers filler_cells slvt_share_limit
  set block [ord::get_db_block]

  # Legalize only the new and resized cells, every other cell stays where it is routed
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_legal_placement

  # Take the wires off every net of a changed cell, whose pins have moved, and route them again
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: [dict size $touched] nets touched, $rewired wires taken off"
  set congestion_file $results_dir/eco_congestion.rpt
  file delete $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  set overflows [report_entries $congestion_file]
  if {$overflows > ([info exists route_overflow_limit] ? $route_overflow_limit : 0)} {
    error "eco: global route overflows in $overflows gcells, see $congestion_file"
  }
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results_dir/eco_drc.rpt -skip_antennas -verbose 1

  # fill the rows again and tie every cell to the supplies
  filler_placement $filler_cells
  global_connect
  check_legal_placement
  check_supplies {VDD VSS} 0
  check_slvt_share eco $slvt_share_limit

  # the router's own check, and opens by metal
  set check_file $results_dir/eco_check.rpt
  file delete $check_file
  drt::check_drc -output_file $check_file
  if {![file exists $check_file]} {
    error "eco: the router's check wrote no report"
  }
  set markers [report_entries $check_file]
  set wiring_faults [wiring_faults]
  puts "eco: $markers markers of the router's check, $wiring_faults wiring faults"
  return [list $markers $wiring_faults]
}

set after $before
set markers 0
set wiring_faults 0
if {[violations $before] > 0} {
  # Keep each cell's master and placement status, to find what repair changes
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set statuses [placement_statuses]

  # repair by sizing and buffering only, within an incremental route
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_buffer_removal -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

  # cells that repair added or resized
  set changed {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      lappend resized "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
    }
  }
  set added [expr {[llength $changed] - [llength $resized]}]
  puts "eco: repair added $added cells and resized [llength $resized]"
  foreach line $resized {
    puts "  resized $line"
  }
  lassign [route_changes $changed $statuses {}] markers wiring_faults

  # figures after the repair, on wires extracted again
  extract_for_timing [file rootname $eco_database]
  set after [timing_figures $scenes]
  print_figures "before, extracted" $before
  print_figures "after, extracted" $after
}

# Master, place and load pins of a hold buffer, as the timer names them, to put it back as it was
proc removal_record {inst} {
  set location [$inst getLocation]
  set output [get_pins [$inst getName]/Y]
  set net [get_nets -of_objects $output]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      lappend loads [get_full_name $pin]
    }
  }
  set ports [llength [get_ports -quiet -of_objects $net]]
  return [list [[$inst getMaster] getName] [ord::dbu_to_microns [lindex $location 0]] \
            [ord::dbu_to_microns [lindex $location 1]] $loads $ports]
}

# Where the settings ask for it, take out the hold buffers that the final extraction shows are not
# needed, then route and time again. Repair placed most of them on the estimates of global routing.
# Each buffer goes alone, and only while the worst hold path through it, in every scene, keeps the
# removal margin once the buffer's own delay is taken off, so that buffers of one chain, or on paths
# to one capture, are judged on the timing that the earlier removals leave.
if {$removing && $markers == 0 && $wiring_faults == 0} {
  set removal_start [clock seconds]
  set statuses [placement_statuses]
  remove_fillers
  global_route -start_incremental
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend candidates [$inst getName]
    }
  }
  set removed 0
  set removed_buffers [dict create]
  set refused {}
  set untimed 0
  set joined [dict create]
  foreach name $candidates {
    set keep 0
    set timed 0
    foreach scene {fast slow shift_fast shift_slow} {
      foreach end [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene \
                     -group_path_count 1 -endpoint_path_count 1] {
        incr timed
        set input_arrival ""
        set output_arrival ""
        foreach point [get_property $end points] {
          set pin_name [get_full_name [get_property $point pin]]
          if {$pin_name eq "$name/A"} {
            set input_arrival [get_property $point arrival]
          } elseif {$pin_name eq "$name/Y"} {
            set output_arrival [get_property $point arrival]
          }
        }
        if {$input_arrival eq "" || $output_arrival eq ""
            || [get_property $end slack] - ($output_arrival - $input_arrival) < $eco_hold_removal_margin} {
          set keep 1
          break
        }
      }
      if {$keep} {
        break
      }
    }
    if {$timed == 0} {
      incr untimed
      continue
    }
    if {$keep} {
      continue
    }

    # Note both nets, since the removal joins them into one that is routed again.
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set joined [$net getName] 1
      }
    }
    if {$restoring} {
      set record [removal_record [$block findInst $name]]
    }
    remove_buffers $name
    # The resizer keeps a buffer whose removal would join a net that stays as built, such as the
    # scan enable tree's input, and says so. Such a buffer stays.
    if {[$block findInst $name] ne "NULL"} {
      lappend refused $name
      continue
    }
    if {$restoring} {
      dict set removed_buffers $name $record
    }
    incr removed
  }
  puts [format "eco: took out %d of %d hold buffers that keep %.1f ps of hold without them in every scene,\
    %d on no hold path, in %d s" $removed [llength $candidates] $eco_hold_removal_margin $untimed \
    [expr {[clock seconds] - $removal_start}]]
  if {[llength $refused]} {
    puts "eco: kept [llength $refused] hold buffers that the resizer would not take out: [join $refused {, }]"
  }
  set joined_nets {}
  dict for {name -} $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend joined_nets $net
    }
  }
  lassign [route_changes {} $statuses $joined_nets] markers wiring_faults

  # figures after the removal, on wires extracted again
  extract_for_timing [file rootname $eco_database]
  set removal $after
  set after [timing_figures $scenes]
  print_figures "before removal, extracted" $removal
  print_figures "after removal, extracted" $after
}

# Where the settings ask for it, put back first only the removed buffers whose loads lie on a hold
# path that the removal left under the floor, each with its master, place, name and loads. A new
# repair would place buffers of its own on the wires' estimates, more than the paths need.
if {$restoring && $markers == 0 && $wiring_faults == 0} {
  for {set round 1} {$round <= 3 && [violations $after] > 0} {incr round} {
    set path_pins [dict create]
    foreach {scene label} $scenes {
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_floor \
                     -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
          dict set path_pins [get_full_name [get_property $point pin]] 1
        }
      }
    }
    set statuses [placement_statuses]
    remove_fillers
    global_route -start_incremental
    set changed {}
    dict for {name record} $removed_buffers {
      lassign $record master x y loads ports
      if {$ports > 0 || [llength $loads] == 0} {
        continue
      }
      set on_path 0
      foreach pin $loads {
        if {[dict exists $path_pins $pin]} {
          set on_path 1
          break
        }
      }
      if {!$on_path} {
        continue
      }
      set pins [lmap pin $loads {sta::find_pin $pin}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets

      # Keep the removed buffer's name, which marks it as a hold buffer.
      set db_inst NULL
      set load_net [get_nets -of_objects [sta::find_pin [lindex $loads 0]]]
      foreach pin [get_pins -of_objects $load_net] {
        if {[get_property $pin direction] eq "output"} {
          set db_inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        }
      }
      if {$db_inst eq "NULL" || [[$db_inst getMaster] getName] ne $master} {
        error "eco: the buffer put back for $name drives none of its loads"
      }
      if {[$db_inst getName] ne $name} {
        $db_inst rename $name
      }
      lappend changed $db_inst
      dict unset removed_buffers $name
    }
    puts "eco: round $round put back [llength $changed] hold buffers on paths under $eco_hold_floor ps"
    if {[llength $changed] == 0} {
      break
    }
    lassign [route_changes $changed $statuses {}] markers wiring_faults
    extract_for_timing [file rootname $eco_database]
    set removal $after
    set after [timing_figures $scenes]
    print_figures "after putting back, extracted" $after
    if {$markers > 0 || $wiring_faults > 0} {
      break
    }
  }
}

# Each buffer is judged on the timing before the others went, so a removal can leave an end under
# the settings' floor. Repair hold once more where it does, with the same margin.
if {$removing && $markers == 0 && $wiring_faults == 0 && [violations $after] > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set statuses [placement_statuses]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: repair after the removal changed [llength $changed] cells"
  lassign [route_changes $changed $statuses {}] markers wiring_faults
  extract_for_timing [file rootname $eco_database]
  set removal $after
  set after [timing_figures $scenes]
  print_figures "after removal, extracted" $removal
  print_figures "after the last repair, extracted" $after
}

# database for the hand-off views, kept for inspection even with faults
write_db $eco_database
if {$markers > 0 || $wiring_faults > 0 || [violations $after] > 0} {
  file rename -force $eco_database [file rootname $eco_database]_faulty.odb
  error "eco: $markers markers, $wiring_faults wiring faults, [violations $after] figures still failing"
}
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
