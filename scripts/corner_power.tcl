# Power of one workload at each corner

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set design comal_mxu

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# settings, made absolute for the sessions below
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set ::env(PLATFORM_DIR) [file normalize [setting PLATFORM_DIR $flow_home/platforms/asap7]]
set level [setting LEVEL $design]
set ::env(LEVEL) $level
set ::env(CONFIG) [file normalize [setting CONFIG $root/flow/$level/config.tcl]]
set ::env(POWER_DEF) [file normalize [setting POWER_DEF $root/build/$level/final/$level.def]]
set ::env(POWER_SPEF_STEM) [file normalize [setting POWER_SPEF_STEM $root/build/$level/handoff/$level]]
# The speed grade has functional constraints of its own, and so has B0.
set func_sdc [expr {$level in {comal_mxu_1100 comal_mxu_a0 comal_mxu_a1} ? "$root/sdc/comal_mxu_1100_func.sdc" : "$root/sdc/${design}_func.sdc"}]
if {$level eq "comal_mxu_b0"} {
  set func_sdc $root/sdc/comal_mxu_b0_func.sdc
}
set ::env(POWER_SDC) [file normalize [setting POWER_SDC $func_sdc]]
set ::env(POWER_WORKLOAD) [setting POWER_WORKLOAD full]
set ::env(POWER_ACTIVITY) [file normalize [setting POWER_ACTIVITY $root/build/$level/power/$::env(POWER_WORKLOAD)/pins.saif]]
set ::env(POWER_REFERENCE) [file normalize [setting POWER_REFERENCE $root/build/$level/power/$::env(POWER_WORKLOAD)/figures.txt]]
set ::env(POWER_SCOPE) [setting POWER_SCOPE ${design}_tb/dut]
set ::env(POWER_OUT) [file normalize [setting POWER_OUT /tmp/corner_power.[pid]]]
set corners [setting POWER_CORNERS {slow typical fast}]

proc note {text} {
  puts "corner_power: $text"
  flush stdout
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    note "FAIL: no file $path"
    exit 1
  }
}

# Read a file of "name value" lines into a dictionary
proc read_figures {path} {
  need_file $path
  set figures {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $channel
  return $figures
}

proc corner_power {wanted} {
  global design
  # The settings file loops over the corners with a variable of this name.
  source $::env(CONFIG)
  set corner $wanted
  if {![info exists ${corner}_libs]} {
    note "FAIL: $corner: no such corner in $::env(CONFIG)"
    exit 1
  }
  set spef $::env(POWER_SPEF_STEM)_$corner.spef
  foreach path [list $::env(POWER_DEF) $spef $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    need_file $path
  }
  set out_dir $::env(POWER_OUT)/$corner
  file mkdir $out_dir

  # read the layout with this corner's views
  # The kit's SLVT library has timing groups on output pins, which the reader skips with a warning.
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  note "$corner: [llength [set ${corner}_libs]] libraries, reading $::env(POWER_DEF)"
  read_def $::env(POWER_DEF)

  # read constraints, parasitics and the workload's activity
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
  utl::teeStringBegin
  report_activity_annotation
  set text [utl::teeStringEnd]
  set pins 0
  set annotated 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source ne "unannotated"} {
        incr annotated $count
      }
    }
  }
  if {$pins == 0} {
    note "FAIL: $corner: no activity annotation summary"
    exit 1
  }
  note [format "%s: activity on %.2f%% of %d pins" $corner [expr {100.0 * $annotated / $pins}] $pins]

  # add up each instance, the SRAM macros apart
  report_power -digits 6 > $out_dir/power.rpt
  set scene [sta::cmd_scene]
  set sums {}
  foreach group {cells macros} {
    foreach key {internal switching leakage total} {
      dict set sums $group $key 0.0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set group [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
    set values [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    foreach key {internal switching leakage total} value $values {
      dict set sums $group $key [expr {[dict get $sums $group $key] + $value}]
    }
  }

  # write the figures in mW
  set channel [open $out_dir/figures.txt w]
  foreach group {cells macros} {
    foreach key {internal switching leakage total} {
      puts $channel [format "%s_%s_mw %.6f" $group $key [expr {1000.0 * [dict get $sums $group $key]}]]
    }
  }
  puts $channel [format "total_mw %.6f" [expr {1000.0 * ([dict get $sums cells total] + [dict get $sums macros total])}]]
  puts $channel [format "activity_coverage_pct %.3f" [expr {100.0 * $annotated / $pins}]]
  close $channel
  note [format "%s: cells %.4f mW (leakage %.4f), SRAMs %.4f mW (leakage %.4f)" $corner \
          [expr {1000.0 * [dict get $sums cells total]}] [expr {1000.0 * [dict get $sums cells leakage]}] \
          [expr {1000.0 * [dict get $sums macros total]}] [expr {1000.0 * [dict get $sums macros leakage]}]]
  exit 0
}

# one corner per session, the orchestrating one below
set corner [setting CORNER_POWER_STEP ""]
if {$corner ne ""} {
  corner_power $corner
}

set threads [setting THREADS 4]
set openroad [setting OPENROAD_EXE openroad]
foreach path [list $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
  need_file $path
}
file mkdir $::env(POWER_OUT)
note "workload $::env(POWER_WORKLOAD), activity $::env(POWER_ACTIVITY)"
note "layout $::env(POWER_DEF), parasitics $::env(POWER_SPEF_STEM)_<corner>.spef"
note "scratch files in $::env(POWER_OUT), $threads threads"

# run each corner in a fresh session
set failures {}
foreach corner $corners {
  set ::env(CORNER_POWER_STEP) $corner
  set start [clock seconds]
  note "$corner: session started"
  if {[catch {
    exec $openroad -no_init -no_splash -threads $threads -exit -log $::env(POWER_OUT)/$corner.log $script >@ stdout 2>@ stderr
  }]} {
    lappend failures $corner
    note "$corner: FAIL, see $::env(POWER_OUT)/$corner.log"
    continue
  }
  note "$corner: done in [expr {[clock seconds] - $start}] s"
}
unset ::env(CORNER_POWER_STEP)
if {[llength $failures] > 0} {
  note "FAIL ([join $failures {, }])"
  exit 1
}

# Compare the typical corner with the power-ratio check, which reads the same inputs.
if {"typical" in $corners} {
  set reference [read_figures $::env(POWER_REFERENCE)]
  set typical [read_figures $::env(POWER_OUT)/typical/figures.txt]
  set ours [dict get $typical total_mw]
  set theirs [dict get $reference power_total_mw]
  if {abs($ours - $theirs) > 0.001 * $theirs} {
    note [format "FAIL: typical total %.3f mW, the power-ratio check has %.3f mW" $ours $theirs]
    exit 1
  }
  note [format "typical total %.3f mW equals the power-ratio check's %.3f mW" $ours $theirs]
}

# table of the corners
set table $::env(POWER_OUT)/corner_power.txt
set channel [open $table w]
set header [format "%-8s %12s %12s %12s %12s %12s" corner cells_leak_mw cells_mw srams_leak_mw srams_mw total_mw]
puts $channel $header
note $header
foreach corner $corners {
  set figures [read_figures $::env(POWER_OUT)/$corner/figures.txt]
  set row [format "%-8s %12.4f %12.3f %12.4f %12.3f %12.3f" $corner \
             [dict get $figures cells_leakage_mw] [dict get $figures cells_total_mw] \
             [dict get $figures macros_leakage_mw] [dict get $figures macros_total_mw] [dict get $figures total_mw]]
  puts $channel $row
  note $row
}
close $channel
note "PASS, wrote $table"
exit 0
