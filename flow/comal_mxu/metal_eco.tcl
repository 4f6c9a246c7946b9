# Comal-MXU timing of a metal-only change

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set eco_database $::env(ECO_DATABASE)
set stage_start [clock seconds]

# shift mode beside the functional one, both at both corners as sign-off reads them
read_constraints $::env(ECO_SHIFT_SDC) shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast}

# parasitics of the routed wires, then the constraints again on them
extract_for_timing [file rootname $eco_database]
read_constraints $::env(LAYOUT_SDC) $::env(LAYOUT_MODE)
read_constraints $::env(ECO_SHIFT_SDC) shift

# worst setup and hold of each scene, and the cells' limits
set floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
set failing {}
puts "metal eco: extracted"
foreach {scene label} $scenes {
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  puts [format "  %-11s setup %8.1f ps, hold %6.1f ps" $label $setup $hold]
  if {$setup < 0} {
    lappend failing "$label setup [format %.1f $setup] ps"
  }
  if {$hold < $floor} {
    lappend failing "$label hold [format %.1f $hold] ps, under $floor ps"
  }
}
set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
              fanout [sta::max_fanout_violation_count]]
puts "  limits      [join [lmap {kind count} $limits {list $kind $count}] {, }]"
dict for {kind count} $limits {
  if {$count > 0} {
    lappend failing "$count $kind limits"
  }
}

# Write every endpoint's hold slack at the fast corner in functional mode, to compare endpoint by
# endpoint with the base revision's listing
report_checks -path_delay min -scenes fast -format end -group_path_count 100000 -endpoint_path_count 1 \
  -digits 2 > $results_dir/eco_hold_endpoints.rpt

# A metal-only change adds no cell, so a miss here needs a spare, not a repair.
write_db $eco_database
if {[llength $failing]} {
  file rename -force $eco_database [file rootname $eco_database]_faulty.odb
  error "metal eco: [join $failing {; }]"
}
puts "metal eco: done in [expr {[clock seconds] - $stage_start}] s"
