# Comal-MXU layout session from a DEF

set flow_dir [file dirname [file normalize [info script]]]
set design comal_mxu

# settings of the level that the session serves, release 1.0's by default
set level $design
if {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) ne ""} {
  set level $::env(LAYOUT_LEVEL)
}
source [file join [file dirname $flow_dir] $level config.tcl]
foreach proc_file [lsort [glob $flow_dir/../lib/*.tcl]] {
  source $proc_file
}

# commands of the layout tool that OpenROAD lacks, from the tool's own hook file
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set results_dir $::env(LAYOUT_DIR)
file mkdir $results_dir

# layout from its DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
