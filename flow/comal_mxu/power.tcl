# Comal-MXU power of one workload

set flow_dir [file dirname [file normalize [info script]]]

# settings of the level, release 1.0's by default
set level comal_mxu
if {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) ne ""} {
  set level $::env(LAYOUT_LEVEL)
}
source [file join [file dirname $flow_dir] $level config.tcl]
foreach proc_file [lsort [glob $flow_dir/../lib/*.tcl]] {
  source $proc_file
}
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# layout with the typical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
puts "power: read [llength [[ord::get_db_block] getInsts]] instances from $::env(POWER_DEF)"

# functional constraints, with the clock tree as built
read_constraints $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics extracted from the routed wires, else estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics extracted
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics estimated
}

# Count the drivers without parasitics, in full or in part, against the nets that need them
report_parasitic_annotation -report_unannotated > $power_dir/parasitics.rpt
set parasitic_text [capture_output {report_parasitic_annotation}]
set parasitic_faults 0
foreach line [split $parasitic_text \n] {
  if {[regexp {Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
    incr parasitic_faults $count
  }
}
set driven_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr driven_nets
  }
}

# Read the activity of the window; a pin without activity is counted against the coverage
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
set annotation_text [capture_output {report_activity_annotation}]
set annotated 0
set pins 0
foreach line [split $annotation_text \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source ne "unannotated"} {
      incr annotated $count
    }
  }
}
if {$pins == 0} {
  error "power: no activity annotation summary"
}

# whole block, by the report's own groups
report_power -digits 6 > $power_dir/power.rpt
set design_power [sta::design_power [sta::cmd_scene]]
set report_total [lindex $design_power 3]

# Add up each instance, the SRAM macros apart
set scene [sta::cmd_scene]
set handle [open $power_dir/instances.tsv w]
puts $handle "instance\tmaster\tmacro\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set macro_total 0.0
set macros 0
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set macro [$master isBlock]
  set values [sta::instance_power [sta::find_instance $name] $scene]
  puts $handle [join [list $name [$master getName] $macro {*}$values] \t]
  incr instances
  if {$macro} {
    incr macros
    set macro_total [expr {$macro_total + [lindex $values 3]}]
    continue
  }
  foreach key {internal switching leakage total} value $values {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
}
close $handle

# figures for the ratio check
set handle [open $power_dir/figures.txt w]
puts $handle [format "power_total_mw %.6f" [expr {1000.0 * ([dict get $sums total] + $macro_total)}]]
puts $handle [format "power_macro_mw %.6f" [expr {1000.0 * $macro_total}]]
foreach key {internal switching leakage total} {
  puts $handle [format "stdcell_%s_mw %.6f" $key [expr {1000.0 * [dict get $sums $key]}]]
}
puts $handle [format "report_total_mw %.6f" [expr {1000.0 * $report_total}]]
puts $handle [format "activity_annotated_pins %d" $annotated]
puts $handle [format "activity_pins %d" $pins]
puts $handle [format "activity_coverage_pct %.3f" [expr {100.0 * $annotated / $pins}]]
puts $handle "instances $instances"
puts $handle "macros $macros"
puts $handle "parasitics $parasitics"
puts $handle "parasitic_nets $driven_nets"
puts $handle "parasitic_incomplete_nets $parasitic_faults"
close $handle

# Append the standard-cell split and the annotation summaries to the report
set handle [open $power_dir/power.rpt a]
puts $handle ""
puts $handle "Standard cells, the $macros SRAM macros left out (W)"
foreach key {internal switching leakage total} {
  puts $handle [format "  %-10s %.6e" $key [dict get $sums $key]]
}
puts $handle [format "  %-10s %.6e" macros $macro_total]
puts $handle ""
puts $handle "Activity annotation"
puts $handle $annotation_text
puts $handle "Parasitics ($parasitics)"
puts $handle $parasitic_text
close $handle
puts [format "power: standard cells %.4f mW, macros %.4f mW, activity on %.2f%% of pins" \
        [expr {1000.0 * [dict get $sums total]}] [expr {1000.0 * $macro_total}] [expr {100.0 * $annotated / $pins}]]
