# Hold buffers by cause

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

# settings, made absolute for the sessions below
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set ::env(PLATFORM_DIR) [file normalize [setting PLATFORM_DIR $flow_home/platforms/asap7]]
set level [setting LEVEL $design]
set ::env(LEVEL) $level
set ::env(CONFIG) [file normalize [setting CONFIG $root/flow/$level/config.tcl]]
set ::env(HOLD_DEF) [file normalize [setting HOLD_DEF $root/build/$level/final/$level.def]]
set ::env(HOLD_SPEF_STEM) [file normalize [setting HOLD_SPEF_STEM $root/build/$level/handoff/$level]]
set ::env(HOLD_SDC_STEM) [file normalize [setting HOLD_SDC_STEM $root/sdc/$design]]

# The speed grade has functional constraints of its own, and B0 has its own in both modes.
set func_sdc $::env(HOLD_SDC_STEM)_func.sdc
set shift_sdc $::env(HOLD_SDC_STEM)_shift.sdc
if {$level in {comal_mxu_1100 comal_mxu_a0 comal_mxu_a1}} {
  set func_sdc $root/sdc/comal_mxu_1100_func.sdc
} elseif {$level eq "comal_mxu_b0"} {
  set func_sdc $root/sdc/comal_mxu_b0_func.sdc
  set shift_sdc $root/sdc/comal_mxu_b0_shift.sdc
}
set ::env(HOLD_SDC_func) [file normalize [setting HOLD_SDC_func $func_sdc]]
set ::env(HOLD_SDC_shift) [file normalize [setting HOLD_SDC_shift $shift_sdc]]
set ::env(HOLD_OUT) [file normalize [setting HOLD_OUT $root/build/hold_buffers/$level]]
set modes [setting HOLD_MODES {func shift}]
set corners [setting HOLD_CORNERS {fast slow}]

# clock groups in the order of the gate index
set gate_labels {row0 row1 row2 row3 row4 row5 row6 row7 rmw0 rmw1 fill compute drain}

# capturing pins by class
set sram_pin_classes {
  {addr_in* raddr_in* waddr_in*} {SRAM address}
  {wd_in* wdata_in*}             {SRAM data}
  {w_mask_in* wmask_in*}         {SRAM mask}
  {ce_in we_in ren_in wen_in}    {SRAM enable}
}
set register_pin_classes {D {register data} SI {scan in} SE {scan enable}}
set gate_pin_classes {ENA {gate enable} SE {gate enable}}

proc note {text} {
  puts "hold buffers: $text"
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

# Cells that hold repair adds, named hold and a number
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# First output pin of a cell
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Nets on a cell's outputs, or on its inputs
proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isOutputSignal] && $output || [$iterm isInputSignal] && !$output) && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Class of a register, SRAM or clock gate input, or "" for a pin of no class
proc pin_class {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    foreach {patterns class} $::sram_pin_classes {
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          return $class
        }
      }
    }
    return ""
  }
  set classes [expr {[is_clock_gate $inst] ? $::gate_pin_classes : $::register_pin_classes}]
  return [expr {[dict exists $classes $pin] ? [dict get $classes $pin] : ""}]
}

# Capturing pins past a hold buffer, through hold buffers and logic, as a dictionary from pin to class
proc capture_pins {inst} {
  set found [dict create]
  set seen [dict create]
  set pending [signal_nets $inst 1]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [$bterm getName] {output port}
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [is_flop $load] || [is_clock_gate $load]} {
        set pin [[$iterm getMTerm] getName]
        dict set found "[plain_name $load]/$pin" [pin_class $load $pin]
      } else {
        lappend pending {*}[signal_nets $load 1]
      }
    }
  }
  return $found
}

# Launching points before a hold buffer, through hold buffers and logic, as a dictionary from name to group
proc launch_points {inst} {
  set found [dict create]
  set seen [dict create]
  set pending [signal_nets $inst 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set found [$bterm getName] {input port}
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock] || [is_flop $source] || [is_clock_gate $source]} {
      dict set found [plain_name $source] [instance_group $source]
    } else {
      lappend pending {*}[signal_nets $source 0]
    }
  }
  return $found
}

# Group of a register or SRAM; none for a clock gate
proc instance_group {inst} {
  set name [plain_name $inst]
  return [expr {[dict exists $::groups $name] && ![is_clock_gate $inst] ? [dict get $::groups $name] : ""}]
}

# Group of a pin or port that the timer names
proc timer_group {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [expr {[dict exists $::port_groups $name] ? [dict get $::port_groups $name] : ""}]
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  return [expr {[dict exists $::groups $inst] ? [dict get $::groups $inst] : ""}]
}

# Worst setup slack through a pin at the slow corner, where setup binds, or - elsewhere or on no path
# A search for paths frees the path ends of the one before, so call this only once they are read.
proc setup_through {pin corner} {
  if {$corner ne "slow"} {
    return -
  }
  set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap path_end $ends {get_property $path_end slack}]]]
}

# Time every hold buffer in one mode at one corner, and write one line each
proc time_scene {scene} {
  global gate_labels
  lassign [split $scene _] mode wanted
  # The settings file loops over the corners with a variable of this name.
  source $::env(CONFIG)
  set corner $wanted
  if {![info exists ${corner}_libs]} {
    fail "$scene: no corner $corner in $::env(CONFIG)"
  }
  set def $::env(HOLD_DEF)
  set spef $::env(HOLD_SPEF_STEM)_$corner.spef
  set sdc $::env(HOLD_SDC_$mode)
  foreach path [list $def $spef $sdc] {
    need_file $path
  }
  file mkdir $::env(HOLD_OUT)
  set start [clock seconds]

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
  read_def $def

  # find the hold buffers
  set holds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend holds $inst
    }
  }
  if {[llength $holds] == 0} {
    fail "$scene: no hold buffer (no cell named hold<N>) in $def"
  }
  note "$scene: [llength $holds] found, reading parasitics and constraints"

  # Read the parasitics before the constraints, so that the port budgets refer to the extracted tree.
  set text [capture_quietly [list read_spef $spef]]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$scene: parasitics do not fit the layout: [string trim $line]"
    }
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]

  # registers and SRAMs by the gate that clocks them
  set ::groups [dict create]
  dict for {name gate} [clock_groups [clock_port_net $fabric_clock_name]] {
    dict set ::groups $name hclk
  }
  # A bank gate counts as the group gate above it, found up its clock input's drivers.
  set gate_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      dict set gate_insts [plain_name $inst] $inst
    }
  }
  set group_of_gate [dict create]
  dict for {gate_name inst} $gate_insts {
    set upper ungated
    set driver [net_driver [[instance_pin $inst CLK] getNet]]
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {[is_clock_gate $cell]} {
        set upper [plain_name $cell]
        break
      }
      set driver [net_driver [[instance_pin $cell A] getNet]]
    }
    if {[string match {g_gate\[*} $gate_name]} {
      set upper $gate_name
    }
    dict set group_of_gate $gate_name $upper
  }
  set gates [dict create]
  dict for {name gate} [clock_groups [clock_port_net $core_clock_name]] {
    if {[dict exists $group_of_gate $gate]} {
      set gate [dict get $group_of_gate $gate]
    }
    if {$gate eq "ungated"} {
      dict set ::groups $name ungated
    } elseif {[regexp {^g_gate\[([0-9]+)\]} $gate -> index] && $index < [llength $gate_labels]} {
      dict set ::groups $name [lindex $gate_labels $index]
      dict set gates $gate 1
    } else {
      fail "$scene: $name is clocked by $gate, which is no group gate"
    }
  }
  if {[dict size $gates] != $clock_gate_count || [llength $gate_labels] != $clock_gate_count} {
    fail "$scene: [dict size $gates] group gates clock registers, not $clock_gate_count"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::groups [plain_name $inst] SRAM
    }
  }

  # A gate's enable is captured on the clock at its input: the trunk for a group gate, the group for
  # a bank gate, and the SRAM's early tap for an SRAM gate.
  dict for {gate_name inst} $gate_insts {
    set upper [dict get $group_of_gate $gate_name]
    set drives_macro 0
    foreach load [[[instance_pin $inst GCLK] getNet] getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock]} {
        set drives_macro 1
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach far [[$output getNet] getITerms] {
            if {[[[$far getInst] getMaster] isBlock]} {
              set drives_macro 1
            }
          }
        }
      }
    }
    if {$drives_macro} {
      dict set ::groups $gate_name SRAM
    } elseif {$upper eq $gate_name || $upper eq "ungated"} {
      dict set ::groups $gate_name ungated
    } elseif {[regexp {^g_gate\[([0-9]+)\]} $upper -> index]} {
      dict set ::groups $gate_name [lindex $gate_labels $index]
    }
  }
  set ::port_groups [dict create]
  foreach port [all_inputs] {
    dict set ::port_groups [get_full_name $port] {input port}
  }
  foreach port [all_outputs] {
    dict set ::port_groups [get_full_name $port] {output port}
  }
  note "$scene: read in [expr {[clock seconds] - $start}] s, tracing"

  # trace each buffer to its capturing pins and launching points
  set traces [dict create]
  set faults {}
  foreach inst $holds {
    set name [$inst getName]
    set captures [capture_pins $inst]
    set launches [launch_points $inst]
    if {[dict size $captures] == 0 || [dict size $launches] == 0} {
      lappend faults "$name reaches [dict size $captures] capturing pins and [dict size $launches] launching points"
    }
    dict for {pin class} $captures {
      if {$class eq "" || [timer_group $pin] eq ""} {
        lappend faults "$name reaches $pin, which is of no class or group"
      }
    }
    dict for {point group} $launches {
      if {$group eq ""} {
        lappend faults "$name is launched from $point, which is in no group"
      }
    }
    dict set traces $name [list $captures $launches]
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      note "  $fault"
    }
    fail "$scene: [llength $faults] faults in tracing, so those buffers can't be classified"
  }
  note "$scene: traced, timing the worst hold path through each buffer"

  # The crossings carry a bound and no hold check, so clocks without a common period do not matter here.
  suppress_message STA 1010

  # worst hold path through each buffer to its capturing pins
  set handle [open $::env(HOLD_OUT)/$scene.tsv w]
  set timed 0
  foreach inst $holds {
    set name [$inst getName]
    lassign [dict get $traces $name] captures launches
    set targets {}
    foreach pin [dict keys $captures] {
      lappend targets [expr {[string first / $pin] < 0 ? [get_ports $pin] : [sta::find_pin $pin]}]
    }
    set through [sta::find_pin "$name/[output_pin $inst]"]
    set ends [find_timing_paths -path_delay min -through $through -to $targets -group_path_count 1 \
                -endpoint_path_count 1]
    set capture_groups [lsort -unique [lmap pin [dict keys $captures] {timer_group $pin}]]
    set row [list $name [[$inst getMaster] getName] [dict size $captures] [dict size $launches] \
               [join [lsort -unique [dict values $captures]] ,] [join [lsort -unique [dict values $launches]] ,] \
               [join $capture_groups ,]]
    if {[llength $ends] == 0} {
      puts $handle [join [concat $row {- - - - - - - -} [list [setup_through $through $wanted]]] \t]
      continue
    }
    incr timed

    # Take the least slack over the path groups, one path each.
    set end [lindex [lsort -real -index 0 [lmap path_end $ends {list [get_property $path_end slack] $path_end}]] 0 1]

    # Add up each run of hold buffers on the path, from the first one's input to the last one's output.
    set delay 0.0
    set on_path [dict create]
    set run_start ""
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^hold[0-9]+/} $pin_name]} {
        if {$run_start eq ""} {
          set run_start $arrival
        }
        set run_end $arrival
        dict set on_path [lindex [split $pin_name /] 0] 1
      } elseif {$run_start ne ""} {
        set delay [expr {$delay + $run_end - $run_start}]
        set run_start ""
      }
    }
    set slack [get_property $end slack]
    set launch [get_full_name [get_property $end startpoint]]
    set capture [get_full_name [get_property $end endpoint]]
    set launch_group [timer_group $launch]
    set capture_group [timer_group $capture]
    if {$launch_group eq "" || $capture_group eq ""} {
      fail "$scene: the path through $name from $launch to $capture is in no group"
    }
    puts $handle [join [concat $row [list [format %.2f $slack] [format %.2f $delay] [dict size $on_path] \
                                       [dict get $captures $capture] $launch_group $capture_group $launch $capture \
                                       [setup_through $through $wanted]]] \t]
  }
  close $handle
  note "$scene: $timed of [llength $holds] buffers on timed hold paths, done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# one scene per session, the orchestrating one below
set step [setting HOLD_BUFFERS_STEP ""]
if {$step ne ""} {
  time_scene $step
}

set threads [setting THREADS 4]
set openroad [setting OPENROAD_EXE openroad]
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    need_file $::env(HOLD_SDC_$mode)
    need_file $::env(HOLD_SPEF_STEM)_$corner.spef
    lappend scenes ${mode}_$corner
  }
}
need_file $::env(HOLD_DEF)
file mkdir $::env(HOLD_OUT)

# hold margin of the repair, from the settings, unless HOLD_MARGIN names the margin to classify by
source $::env(CONFIG)
set hold_margin [setting HOLD_MARGIN $hold_margin]
note "layout $::env(HOLD_DEF), parasitics $::env(HOLD_SPEF_STEM)_<corner>.spef"
note "scenes [join $scenes {, }], one single-threaded session each, $threads at a time"

# run the scenes' sessions side by side
set start [clock seconds]
set queue $scenes
set running [dict create]
set failures {}
proc session_output {channel scene} {
  if {[gets $channel line] >= 0} {
    if {[string match "hold buffers: *" $line] || [regexp {^Error|ERROR} $line]} {
      puts $line
      flush stdout
    }
    return
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
      lappend ::failures $scene
      note "$scene: FAIL, see $::env(HOLD_OUT)/$scene.log"
    }
    dict unset ::running $scene
    set ::session_ended $scene
  }
}
while {[llength $queue] > 0 || [dict size $running] > 0} {
  while {[llength $queue] > 0 && [dict size $running] < $threads} {
    set queue [lassign $queue scene]
    set ::env(HOLD_BUFFERS_STEP) $scene
    file delete $::env(HOLD_OUT)/$scene.tsv
    set channel [open "|[list $openroad -no_init -no_splash -threads 1 -exit -log $::env(HOLD_OUT)/$scene.log \
                           $script] 2>@1" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel $scene]
    dict set running $scene $channel
  }
  vwait ::session_ended
}
unset ::env(HOLD_BUFFERS_STEP)
if {[llength $failures] > 0} {
  fail "[llength $failures] of [llength $scenes] scenes failed ([join $failures {, }])"
}
note "sessions done in [expr {[clock seconds] - $start}] s, merging"

# read each scene's lines
set rows [dict create]
foreach scene $scenes {
  need_file $::env(HOLD_OUT)/$scene.tsv
  set handle [open $::env(HOLD_OUT)/$scene.tsv]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 16} {
      fail "$scene: unparsed line '$line'"
    }
    set name [lindex $fields 0]
    if {[dict exists $rows $name] && [dict get $rows $name trace] ne [lrange $fields 0 6]} {
      fail "$name is traced differently in $scene"
    }
    dict set rows $name trace [lrange $fields 0 6]
    dict set rows $name $scene [lrange $fields 7 end]
  }
  close $handle
}
foreach name [dict keys $rows] {
  if {[dict size [dict get $rows $name]] != [llength $scenes] + 1} {
    fail "$name is missing from some scenes"
  }
}

# Classify each buffer by its worst path without hold buffers, over the scenes.
set classified [dict create]
set faults {}
dict for {name row} $rows {
  lassign [dict get $row trace] - cell - - classes launch_groups capture_groups
  set worst ""
  set needs {}
  set least ""
  foreach scene $scenes {
    lassign [dict get $row $scene] slack delay
    if {$slack eq "-"} {
      continue
    }
    set without [expr {$slack - $delay}]
    if {$without < 0} {
      lappend needs $scene
    }
    if {$least eq "" || $without < $least} {
      set least $without
      set worst $scene
    }
  }
  if {$worst ne ""} {
    lassign [dict get $row $worst] - - - class launch capture - endpoint
  } elseif {[llength [split $launch_groups ,]] == 1 && [llength [split $capture_groups ,]] == 1} {
    # an untimed buffer in front of several pin classes of one group keeps them all
    set class [join [split $classes ,] " and "]
    set launch $launch_groups
    set capture $capture_groups
    set endpoint -
  } else {
    lappend faults "$name has no timed hold path, and leads from $launch_groups to $classes in $capture_groups"
    continue
  }
  if {[llength $needs] > 0} {
    set need [join $needs +]
  } elseif {$least eq ""} {
    set need untimed
  } elseif {$least < $hold_margin} {
    set need margin
  } else {
    set need none
  }
  dict set classified $name [list $cell $class $launch $capture $need $least $endpoint]
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    note "  $fault"
  }
  fail "[llength $faults] buffers can't be classified"
}
if {[dict size $classified] == 0} {
  fail "no hold buffer classified"
}

# write every buffer
set listing $::env(HOLD_OUT)/hold_buffers.tsv
set handle [open $listing w]
set header {buffer cell capture_class launch_group capture_group needed_by least_slack_without_ps endpoint
            endpoints launch_points endpoint_classes launch_groups capture_groups}
foreach scene $scenes {
  lappend header ${scene}_slack_ps ${scene}_hold_delay_ps ${scene}_hold_cells ${scene}_setup_slack_ps
}
puts $handle [join $header \t]
foreach name [lsort -dictionary [dict keys $classified]] {
  lassign [dict get $classified $name] cell class launch capture need least endpoint
  lassign [dict get $rows $name trace] - - endpoints launches classes launch_groups capture_groups
  set line [list $name $cell $class $launch $capture $need [expr {$least eq "" ? "-" : [format %.2f $least]}] \
              $endpoint $endpoints $launches $classes $launch_groups $capture_groups]
  foreach scene $scenes {
    lappend line {*}[lrange [dict get $rows $name $scene] 0 2] [lindex [dict get $rows $name $scene] 8]
  }
  puts $handle [join $line \t]
}
close $handle


# count by class and group, and by the scenes that need them
set columns [concat $scenes {margin none untimed}]
proc tally {table_name key need} {
  upvar 1 $table_name table
  foreach column [concat total [split $need +]] {
    set count [expr {[dict exists $table $key $column] ? [dict get $table $key $column] : 0}]
    dict set table $key $column [incr count]
  }
}
proc table_line {label counts columns} {
  set line [format "  %-44s" $label]
  foreach column [concat total $columns] {
    set count [expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}]
    append line [format " %10d" $count]
  }
  return $line
}
set by_class [dict create]
set by_group [dict create]
set by_need [dict create]
set by_cell [dict create]
set all [dict create]
set pins [dict create]
dict for {name entry} $classified {
  lassign $entry cell class launch capture need least endpoint
  tally by_class $class $need
  tally by_group "$class, $launch -> $capture" $need
  tally by_need $need $class
  tally all total $need
  dict incr by_cell $cell
  if {$endpoint ne "-"} {
    foreach {table key} [list by_class $class by_group "$class, $launch -> $capture" all total] {
      dict set pins $table $key $endpoint 1
    }
  }
}
foreach table {by_class by_group all} {
  dict for {key counts} [set $table] {
    dict set $table $key pins [expr {[dict exists $pins $table $key] ? [dict size [dict get $pins $table $key]] : 0}]
  }
}

# scenes
set scene_lines {}
foreach scene $scenes {
  set timed 0
  set needed 0
  set worst ""
  set least ""
  dict for {name row} $rows {
    lassign [dict get $row $scene] slack delay
    if {$slack eq "-"} {
      continue
    }
    incr timed
    set without [expr {$slack - $delay}]
    incr needed [expr {$without < 0}]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    set least [expr {$least eq "" ? $without : min($least, $without)}]
  }
  if {$timed == 0} {
    fail "$scene: no hold buffer on a timed hold path"
  }
  lappend scene_lines [format "  %-12s %5d timed, %5d needed, worst slack %5.1f ps through them, %6.1f ps without them" \
                         $scene $timed $needed $worst $least]
}

# setup slack through the buffers at the slow corner, by bands
set setup_bands {25 50 100}
set setup_lines {}
foreach scene $scenes {
  if {![string match *_slow $scene]} {
    continue
  }
  set timed 0
  set least ""
  set least_name ""
  set counts [lrepeat [llength $setup_bands] 0]
  dict for {name row} $rows {
    set setup [lindex [dict get $row $scene] 8]
    if {$setup eq "-"} {
      continue
    }
    incr timed
    if {$least eq "" || $setup < $least} {
      set least $setup
      set least_name $name
    }
    foreach band $setup_bands index [lsearch -all $setup_bands *] {
      if {$setup < $band} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
  if {$timed == 0} {
    fail "$scene: no hold buffer on a timed setup path"
  }
  set bands [lmap band $setup_bands count $counts {format "%d under %d ps" $count $band}]
  lappend setup_lines [format "  %-12s %5d on timed setup paths, least setup slack %.1f ps (%s), %s" \
                         $scene $timed $least $least_name [join $bands {, }]]
}
if {[llength $setup_lines] == 0} {
  fail "no scene at the slow corner, so setup through the buffers is not timed"
}

# report
set report $::env(HOLD_OUT)/hold_buffers.txt
set handle [open $report w]
set cells [lmap {cell count} [lsort -stride 2 -index 0 $by_cell] {format "%s %d" $cell $count}]
puts $handle "Hold buffers of $::env(HOLD_DEF)"
puts $handle "  parasitics   $::env(HOLD_SPEF_STEM)_<corner>.spef, corners [join $corners {, }]"
puts $handle "  constraints  [join [lmap mode $modes {set ::env(HOLD_SDC_$mode)}] {, }]"
puts $handle "  buffers      [dict size $classified] ([join $cells {, }])"
puts $handle ""
puts $handle "Each buffer is traced through hold buffers and logic to the capturing pins it reaches (register D, SI and SE"
puts $handle "pins, clock gate enables, SRAM inputs, output ports) and back to the registers, SRAMs and input ports that"
puts $handle "launch into it. In each scene the worst hold path through the buffer to those pins is timed, and its slack"
puts $handle "without hold buffers is its slack less every run of hold buffers on it, from the first one's input to the"
puts $handle "last one's output. A scene needs the buffer where that is below zero. \"margin\" means that no scene needs"
puts $handle "it but a path misses the repair's hold margin of $hold_margin ps without hold buffers, \"none\" that every path"
puts $handle "meets hold with that margin without them, and \"untimed\" that no hold path runs through it. Class and"
puts $handle "groups are those of the path with the least slack without hold buffers, and \"pins\" counts the capturing"
puts $handle "pins of those paths. Removing buffers would change loads and wires, which these figures leave out, and a"
puts $handle "scene that needs a chain may need only part of it."
puts $handle ""
puts $handle "Scenes"
foreach line $scene_lines {
  puts $handle $line
}
puts $handle ""
puts $handle "Setup slack of the worst setup path through each buffer, at the slow corner"
foreach line $setup_lines {
  puts $handle $line
}
set columns [concat pins $columns]
set heading [format "  %-44s" ""]
foreach column [concat buffers $columns] {
  append heading [format " %10s" $column]
}
puts $handle ""
puts $handle "By capturing pin"
puts $handle $heading
foreach class [lsort -dictionary [dict keys $by_class]] {
  puts $handle [table_line $class [dict get $by_class $class] $columns]
}
puts $handle [table_line total [dict get $all total] $columns]
puts $handle ""
puts $handle "By capturing pin and clock group, launching -> capturing"
puts $handle $heading
foreach key [lsort -dictionary [dict keys $by_group]] {
  puts $handle [table_line $key [dict get $by_group $key] $columns]
}
set classes [lsort -dictionary [dict keys $by_class]]
set heading [format "  %-44s %10s" "needed by" buffers]
foreach class $classes {
  append heading [format " %14s" $class]
}
puts $handle ""
puts $handle "By the scenes that need them"
puts $handle $heading
foreach need [lsort [dict keys $by_need]] {
  set line [format "  %-44s %10d" $need [dict get $by_need $need total]]
  foreach class $classes {
    append line [format " %14d" [expr {[dict exists $by_need $need $class] ? [dict get $by_need $need $class] : 0}]]
  }
  puts $handle $line
}
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
note "wrote $report and $listing in [expr {[clock seconds] - $start}] s"
exit 0
