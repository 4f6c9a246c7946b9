# Worst setup slack by path class

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set design comal_mxu
foreach proc_file [lsort [glob $root/flow/lib/*.tcl]] {
  source $proc_file
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {text} {
  puts "path classes: $text"
  flush stdout
}

proc fail {text} {
  note "FAIL: $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no file $path"
  }
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Register stages are classed by the instances that capture them, as pairs of name and master patterns, and
# timed from the core clock's own registers and macros, so that port paths and crossings count only in their
# own classes. A stage that names its launching registers too is timed from them alone. Port classes take the
# paths that start or end at their ports, crossings the paths between two clocks, and the rest of a clock its
# other registers.
set pe {u_array.g_row\[*\].g_column\[*\].u_pe}
set rmw {g_rmw\[*\].u_rmw}
set classes [list \
  {PE multiplier}           stage [list "$pe.product_*" *] \
  {PE align and add}        stage [list "$pe.stage1_*" *] \
  {PE normalize}            stage [list "$pe.stage2_*" *] \
  {RMW add}                 stage [list "$rmw.write_sum*" * "$rmw.write_nan*" *] \
  {RMW arbiter}             stage [list "$rmw.pick_*" * "$rmw.last_row*" * "$rmw.read_address*" * \
                                    "$rmw.read_enable*" * "$rmw.read_for_drain*" *] \
  {drain read issue}        stage {u_drain.read_* * u_drain.reads_done* * u_drain.beats_in_flight* * \
                                   u_drain.drain_read_request* *} \
  {drain rounding}          stage {u_drain.u_convert.magnitude* * u_drain.u_convert.normal_* * \
                                   u_drain.u_convert.out_valid* * u_drain.lanes* *} \
  {drain increment}         stage {u_drain.u_convert.out_value* *} \
  {gate enables}            stage {u_seq.gate_enable* * * ICG*} \
  {SRAM inputs}             stage {* fakeram_256x64 * fakeregfile_128x64} \
  {from fill port}          ports {from {fill_valid fill_data[*]}} \
  {to fill_ready}           ports {to fill_ready} \
  {from res_ready}          ports {from res_ready} \
  {to result port}          ports {to {res_valid res_data[*]}} \
  {from rst_n}              ports {from rst_n} \
  {from AHB inputs}         ports {from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}} \
  {to AHB outputs}          ports {to {hrdata[*] hreadyout hresp}} \
  {scan ports}              ports {from {scan_in[*] scan_en scan_mode} to {scan_out[*]}} \
  {clk to hclk}             crossing {clk hclk} \
  {hclk to clk}             crossing {hclk clk} \
  {rest of clk}             rest clk \
  {rest of hclk}            rest hclk]

# launching registers of the stages that name them
set launch_patterns [dict create \
  {drain increment} {u_drain.u_convert.normal_* *}]

# Classes that a mode holds off by design, each with the SRAM pins that must be held low and the reason.
# A macro with its enable held low ignores its other inputs, yet they are timed wherever the clock
# reaches it. The router's timer passes the clock through a macro's clock gate while scan_en may be
# high, as the gate does, and times them. OpenSTA takes the gate's output low from its enable alone,
# even with scan_en at 1, and times none.
set held_off [dict create \
  shift [dict create {SRAM inputs} [list {fakeram_256x64 ce_in fakeregfile_128x64 ren_in fakeregfile_128x64 wen_in} \
                                      "scan_mode holds every SRAM enable low"]]]

# read the settings
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set ::env(PLATFORM_DIR) [file normalize [setting PLATFORM_DIR $flow_home/platforms/asap7]]
set level [setting LEVEL comal_mxu_1100]
set database [setting PATHS_DATABASE ""]
if {$database eq ""} {
  fail "PATHS_DATABASE names no database (.odb) or DEF"
}
set database [file normalize $database]
set spef [setting PATHS_SPEF ""]
set sdc_stem [expr {$level in {comal_mxu_1100 comal_mxu_a0 comal_mxu_a1} ? "comal_mxu_1100" : $design}]

# B0 has constraints of its own, which B1 reads too, and their A banks are single-port 128x64s.
if {$level in {comal_mxu_b0 comal_mxu_b1}} {
  set sdc_stem comal_mxu_b0
  set sram_index [expr {[lsearch -exact $classes {SRAM inputs}] + 2}]
  lset classes $sram_index [concat [lindex $classes $sram_index] [list * fakeram7_128x64]]
  dict set held_off shift {SRAM inputs} [list [concat [lindex [dict get $held_off shift {SRAM inputs}] 0] \
    fakeram7_128x64 ce_in] [lindex [dict get $held_off shift {SRAM inputs}] 1]]
}
set sdc [file normalize [setting PATHS_SDC $root/sdc/${sdc_stem}_func.sdc]]
set mode [setting PATHS_MODE [expr {[string match *_shift [file rootname [file tail $sdc]]] ? "shift" : "func"}]]
if {$mode ni {func shift}} {
  fail "PATHS_MODE is $mode, not func or shift"
}
set clock_tree [setting PATHS_CLOCK_TREE 0]
set threads [setting THREADS 4]
set config $root/flow/$level/config.tcl
foreach path [list $config $database $sdc] {
  need_file $path
}
if {$spef ne ""} {
  need_file $spef
}
# The settings file loops over the corners with a variable of this name.
source $config
set corner [setting PATHS_CORNER slow]
if {![info exists ${corner}_libs]} {
  fail "no corner $corner in $config"
}
set stem [file rootname [file tail $database]]
set out [file normalize [setting PATHS_OUT $root/build/path_classes/$level/${stem}_$corner.tsv]]
set_thread_count $threads
file mkdir [file dirname $out]
file delete $out
set start [clock seconds]
note "level $level, corner $corner, database $database"
note "constraints $sdc in $mode mode, clock tree [expr {$clock_tree ? "built" : "ideal"}], $threads threads"

# read the layout with the corner's views
# The kit's SLVT library has timing groups on output pins, which the reader skips with a warning.
suppress_message STA 1212
if {[file extension $database] eq ".odb"} {
  if {[catch {read_db $database} message]} {
    fail "this OpenROAD can't read $database ($message); give its DEF instead"
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_def $database
}
set block [ord::get_db_block]
note "read [llength [$block getInsts]] instances in [elapsed]"

# set the wire models of the layout's stages
source $rc_script
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

# find routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read or make the parasitics before the constraints, so that the port budgets refer to the clock tree as
# timed, as in sign-off.
if {$spef ne ""} {
  note "reading parasitics $spef"
  set text [capture_quietly [list read_spef $spef]]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "parasitics do not fit the layout: [string trim $line]"
    }
  }
} elseif {$routed} {
  # OpenROAD's extraction leaves its result to a SPEF file, which the timer then reads.
  set extracted [file rootname $out].spef
  note "routed, extracting parasitics into $extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $extracted
  read_spef $extracted
} else {
  note "not routed, estimating parasitics from placement"
  estimate_parasitics -placement
}
note "parasitics done in [elapsed]"

# read the constraints, with port budgets against the tree once it is built
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_constraints $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
suppress_message STA 1010
note "constraints read in [elapsed]"

# Stop without a clock, since every class is timed against one.
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  fail "the design has no clock in $sdc"
}
foreach name [list $core_clock_name $fabric_clock_name] {
  if {$name ni $clocks} {
    fail "no clock $name in $sdc (clocks: [join $clocks {, }])"
  }
}

# collect the registers of each clock, and the macros that the core clock drives
set registers [dict create]
foreach name [list $core_clock_name $fabric_clock_name] {
  set clocked [all_registers -clock $name -edge_triggered]
  if {[llength $clocked] == 0} {
    fail "clock $name reaches no register"
  }
  dict set registers $name $clocked
}
set launches [dict create]
dict set launches $fabric_clock_name [dict get $registers $fabric_clock_name]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}
dict set launches $core_clock_name [concat [dict get $registers $core_clock_name] $macros]
note [format "%s %d registers, %s %d registers, %d macros" $core_clock_name \
        [llength [dict get $registers $core_clock_name]] $fabric_clock_name \
        [llength [dict get $registers $fabric_clock_name]] [llength $macros]]

# list the flops, clock gates and macros
set sequential {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
    lappend sequential [list [plain_name $inst] [[$inst getMaster] getName] [$inst getName]]
  }
}

# match the capturing instances of each register stage, each in one class alone
set taken [dict create]
set members [dict create]
set faults {}
foreach {class kind spec} $classes {
  if {$kind ne "stage"} {
    continue
  }
  dict set members $class {}
  foreach {pattern master_pattern} $spec {
    set count 0
    foreach entry $sequential {
      lassign $entry name master_name db_name
      if {![string match $pattern $name] || ![string match $master_pattern $master_name]} {
        continue
      }
      incr count
      if {[dict exists $taken $name] && [dict get $taken $name] ne $class} {
        lappend faults "$name is in both $class and [dict get $taken $name]"
        continue
      }
      if {![dict exists $taken $name]} {
        dict set taken $name $class
        dict lappend members $class [sta::find_instance $db_name]
      }
    }
    if {$count == 0} {
      lappend faults "$class: no register, clock gate or macro matches $pattern of $master_pattern"
    }
  }
}
set launchers [dict create]
dict for {class spec} $launch_patterns {
  dict set launchers $class {}
  foreach {pattern master_pattern} $spec {
    set count 0
    foreach entry $sequential {
      lassign $entry name master_name db_name
      if {[string match $pattern $name] && [string match $master_pattern $master_name]} {
        incr count
        dict lappend launchers $class [sta::find_instance $db_name]
      }
    }
    if {$count == 0} {
      lappend faults "$class: no launching register matches $pattern of $master_pattern"
    }
  }
}
foreach {class kind spec} $classes {
  if {$kind eq "ports"} {
    foreach {side patterns} $spec {
      foreach pattern $patterns {
        if {[llength [get_ports -quiet $pattern]] == 0} {
          lappend faults "$class: no port matches $pattern"
        }
      }
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    note "  $fault"
  }
  fail "[llength $faults] faults in the class patterns"
}
note "classes matched in [elapsed], timing"

# Time a query, giving its worst path and, when that fails, its failing endpoints
proc time_class {arguments} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]] \
                   [get_full_name [get_property $path_end startpoint]]]
    }
  }
  set failing {}
  if {$worst ne "" && [lindex $worst 0] < 0} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                        -slack_max 0 {*}$arguments] {
      if {[get_property $path_end slack] < 0} {
        lappend failing [get_full_name [get_property $path_end endpoint]]
      }
    }
  }
  return [list $worst $failing]
}

# Pins of the named masters that are not held low, as faults; a master without instances is one too
proc held_low_faults {master_pins} {
  set faults {}
  foreach {master_name pin_name} $master_pins {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      incr count
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin eq "NULL" || $pin eq ""} {
        lappend faults "[plain_name $inst] has no pin $pin_name"
      } elseif {[sta::pin_sim_logic_value $pin] ne "0"} {
        lappend faults "[plain_name $inst]/$pin_name is not held low"
      }
    }
    if {$count == 0} {
      lappend faults "no $master_name holds $pin_name low"
    }
  }
  return $faults
}

# time each class
set rows {}
set faults {}
foreach {class kind spec} $classes {
  set queries {}
  switch $kind {
    stage {
      set from [dict get $launches $core_clock_name]
      if {[dict exists $launchers $class]} {
        set from [dict get $launchers $class]
      }
      lappend queries [list -from $from -to [dict get $members $class]]
    }
    ports {
      foreach {side patterns} $spec {
        lappend queries [list -$side [get_ports $patterns]]
      }
    }
    crossing {
      lassign $spec from to
      lappend queries [list -from [get_clocks $from] -to [get_clocks $to]]
    }
    rest {
      set others {}
      foreach inst [dict get $registers $spec] {
        if {![dict exists $taken [string map {\\ ""} [get_full_name $inst]]]} {
          lappend others $inst
        }
      }
      lappend queries [list -from [dict get $launches $spec] -to $others]
    }
  }
  set worst ""
  set failing {}
  foreach query $queries {
    lassign [time_class $query] query_worst query_failing
    if {$query_worst ne "" && ($worst eq "" || [lindex $query_worst 0] < [lindex $worst 0])} {
      set worst $query_worst
    }
    lappend failing {*}$query_failing
  }
  set holding_off [expr {[dict exists $held_off $mode] && [dict exists [dict get $held_off $mode] $class]}]
  if {$holding_off} {
    lassign [dict get $held_off $mode $class] enable_pins reason
    set unheld [held_low_faults $enable_pins]
    if {[llength $unheld] > 0} {
      lappend faults "$class: held off in $mode by design, but [lindex $unheld 0]"
      note [format "%-28s not held off in %s mode: %s" $class $mode [lindex $unheld 0]]
      continue
    }
    if {$worst eq ""} {
      lappend rows [list $class held_off 0 - - $reason]
      note [format "%-28s held off in %s mode: %s" $class $mode $reason]
      continue
    }

    # Report the inputs still timed, which the held enables make the macros ignore.
    lassign $worst slack endpoint startpoint
    set count [llength [lsort -unique $failing]]
    set reason "held off because $reason, so the macros ignore the inputs timed here"
    lappend rows [list $class [format %.1f $slack] $count $endpoint $startpoint $reason]
    note [format "%-28s %8.1f ps %6d failing  %s (from %s), %s" $class $slack $count $endpoint $startpoint \
            $reason]
    continue
  }
  if {$worst eq ""} {
    lappend faults "$class: no timed path"
    note [format "%-28s no timed path" $class]
    continue
  }
  lassign $worst slack endpoint startpoint
  set count [llength [lsort -unique $failing]]
  lappend rows [list $class [format %.1f $slack] $count $endpoint $startpoint ""]
  note [format "%-28s %8.1f ps %6d failing  %s (from %s)" $class $slack $count $endpoint $startpoint]
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    note "  $fault"
  }
  fail "[llength $faults] classes without a timed path or a hold-off by design: [join [lmap fault $faults {lindex [split $fault :] 0}] {, }]"
}

# write the table
set handle [open $out w]
puts $handle [join {class worst_slack_ps failing_endpoints worst_endpoint worst_startpoint note} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
note "wrote $out in [elapsed]"
exit 0
