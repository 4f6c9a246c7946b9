# Comal-MXU layout session

set flow_dir [file dirname [file normalize [info script]]]
set design comal_mxu

# settings of the level that the stage builds, release 1.0's by default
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

# Read the views of the corners that the stage names, the slow one by default
proc read_corner_views {} {
  if {![info exists ::env(LAYOUT_CORNERS)]} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::env(LAYOUT_CORNERS)
  foreach corner $::env(LAYOUT_CORNERS) {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# design from the netlist, or from the database of the stage before
if {[info exists ::env(LAYOUT_DATABASE)]} {
  read_db $::env(LAYOUT_DATABASE)
  read_corner_views
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_corner_views
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $design
}

# constraints, with port budgets against the tree once it is built
if {[info exists ::env(LAYOUT_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
if {[info exists ::env(LAYOUT_MODE)]} {
  read_constraints $::env(LAYOUT_SDC) $::env(LAYOUT_MODE)
} else {
  read_constraints $::env(LAYOUT_SDC)
}
set_dont_use $dont_use_cells

# wire parasitics
source $rc_script
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
