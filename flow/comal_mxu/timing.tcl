# Comal-MXU timing report of a saved stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set report $::env(LAYOUT_REPORT)

# parasitics extracted from the wires once routed, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing [file rootname $report]

  # Where the settings ask for timing as sign-off reads it, read the constraints again on the
  # extracted wires, so that the port budgets refer to the extracted tree.
  if {[timing_as_signoff]} {
    read_constraints $::env(LAYOUT_SDC)
  }
} else {
  estimate_parasitics -placement
}

# worst paths by clock group
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format end >> $report

# skew and latency of the core clock once the tree is built
if {[info exists ::clock_tree_built]} {
  set skew_report [file rootname $report]_skew.rpt
  report_clock_tree $core_clock_name [lmap scene [get_scenes *] {get_name $scene}] \
    [clock_groups [clock_port_net $core_clock_name]] $scan_flop_pins $skew_report
  set handle [open $skew_report r]
  puts -nonewline [read $handle]
  close $handle
}

# summary figures
set summary [capture_output {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}]

# cells by threshold voltage
set counts [dict create LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $master_name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master_name]} {
    dict incr counts LVT
  }
}
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
set vt_share [format "cells %d, SLVT %.1f%%" $total [expr {100.0 * [dict get $counts SLVT] / max(1, $total)}]]
puts $vt_share
append summary "$vt_share\n"
set handle [open $report a]
puts -nonewline $handle $summary
close $handle
