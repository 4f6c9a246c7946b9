# Comal-MXU core clock skew at one corner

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
set corner $::env(SKEW_CORNER)
set report $::env(SKEW_REPORT)
file mkdir [file dirname $report]
file delete -force $report

# limit from the settings
set limit $core_skew_limit
set limit_source "the specification's"

# A limit given for one run can only be tighter, so that it serves to show the check failing and never passes more.
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  if {![string is double -strict $::env(SKEW_LIMIT)] || $::env(SKEW_LIMIT) <= 0
      || $::env(SKEW_LIMIT) > $core_skew_limit} {
    error "skew: limit '$::env(SKEW_LIMIT)' is not a positive number up to the specification's $core_skew_limit ps"
  }
  set limit $::env(SKEW_LIMIT)
  set limit_source "given for this run only, not the specification's $core_skew_limit ps"
}

# Refuse a missing input before reading anything
foreach input {SKEW_DEF SKEW_SPEF SKEW_SDC} {
  if {![file isfile $::env($input)] || [file size $::env($input)] == 0} {
    error "skew: $corner corner: no file $::env($input)"
  }
}

# layout and the views of the corner
puts "skew: $corner corner: reading $::env(SKEW_DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_def $::env(SKEW_DEF)

# functional constraints, with the clock propagated through the tree as built
set ::clock_tree_built 1
read_constraints $::env(SKEW_SDC)
set_propagated_clock [get_clocks $core_clock_name]
if {![get_property [get_clocks $core_clock_name] is_propagated]} {
  error "skew: $corner corner: clock $core_clock_name is not propagated"
}

# Read the corner's parasitics; any warning means they do not fit this layout
puts "skew: $corner corner: reading $::env(SKEW_SPEF)"
set spef_text [capture_output [list read_spef -corner $corner $::env(SKEW_SPEF)]]
foreach line [split $spef_text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    error "skew: $corner corner: parasitics do not fit the layout: [string trim $line]"
  }
}

# nets, gates and sinks of the clock network
set port_net [clock_port_net $core_clock_name]
set tree_nets [dict create [$port_net getName] $port_net]
set gates [dict create]
foreach inst [clock_tree_cells $port_net] {
  if {[is_clock_gate $inst]} {
    dict set gates [plain_name $inst] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tree_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Take every register and SRAM pin on the network as a sink; it must be a clock pin
set sink_pins {}
set sink_kinds [dict create]
set register_sinks 0
set sram_sinks 0
set srams [dict create]
dict for {net_name net} $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set macro [[$inst getMaster] isBlock]
    if {![$iterm isInputSignal] || !([is_flop $inst] || $macro)} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name [get_full_name $pin]
    if {![get_property $pin is_clock]} {
      error "skew: $corner corner: the clock network reaches $name, which is not a clock pin"
    }
    if {[dict exists $sink_kinds $name]} {
      continue
    }
    lappend sink_pins $pin
    if {$macro} {
      dict set sink_kinds $name SRAM
      incr sram_sinks
      dict set srams [plain_name $inst] 1
    } else {
      dict set sink_kinds $name register
      incr register_sinks
    }
  }
}
puts "skew: $corner corner: $register_sinks register clock pins and $sram_sinks SRAM clock pins below\
      [dict size $gates] clock gates and the port"

# The timer's registers of the clock must all be sinks found on the network
set timer_pins [all_registers -clock $core_clock_name -edge_triggered -clock_pins]
set missing {}
foreach pin $timer_pins {
  if {![dict exists $sink_kinds [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] > 0} {
  error "skew: $corner corner: [llength $missing] clock pins of $core_clock_name lie off the traced network,\
         such as [lindex $missing 0]"
}

# Stop on a network that lacks sinks, gates or SRAMs
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$register_sinks == 0} {
  error "skew: $corner corner: no register clock pins below $core_clock_name"
}
set gate_total $clock_gate_count
foreach count {sram_gate_count bank_gate_count} {
  if {[info exists $count]} {
    incr gate_total [set $count]
  }
}
if {[dict size $gates] != $gate_total} {
  error "skew: $corner corner: [dict size $gates] clock gates on the network, not $gate_total"
}
if {$macro_count == 0 || [dict size $srams] != $macro_count} {
  error "skew: $corner corner: [dict size $srams] of $macro_count SRAMs on the network"
}

# Stop on any clock net without parasitics, by the driver that the timer lists
set annotation_text [capture_quietly {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation_text -> unannotated_count]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation_text -> partial_count]} {
  error "skew: $corner corner: no parasitic annotation summary"
}
set unannotated [dict create]
foreach line [split $annotation_text \n] {
  if {[string match " *" $line] && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
set bare_nets {}
dict for {net_name net} $tree_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set driver_name [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  if {[dict exists $unannotated $driver_name]} {
    lappend bare_nets $net_name
  }
}
if {[llength $bare_nets] > 0} {
  error "skew: $corner corner: [llength $bare_nets] of [dict size $tree_nets] clock nets have no parasitics,\
         such as [lindex $bare_nets 0]"
}
puts "skew: $corner corner: all [dict size $tree_nets] clock nets annotated\
      ($unannotated_count drivers elsewhere without parasitics, $partial_count in part)"

# latency of every sink
set latencies [clock_pin_latencies $core_clock_name $corner $sink_pins]
lassign [spread [dict values $latencies]] least greatest mean
set skew [expr {$greatest - $least}]
set ordered [lsort -real -stride 2 -index 1 $latencies]
lassign [lrange $ordered 0 1] least_pin
lassign [lrange $ordered end-1 end] greatest_pin

# Group the sinks by the gate that clocks them, the SRAMs apart
set groups [clock_groups $port_net]
set by_group [dict create]
set gated_registers 0
dict for {pin latency} $latencies {
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {![dict exists $groups $inst]} {
    error "skew: $corner corner: sink $pin has no group"
  }
  set group [dict get $groups $inst]
  if {[dict get $sink_kinds $pin] eq "SRAM"} {
    set group "$group SRAMs"
  } elseif {$group ne "ungated"} {
    incr gated_registers
  }
  dict lappend by_group $group $latency
}

# report of the corner
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
set handle [open $report w]
puts $handle [format "%s at the %s corner: skew %.1f ps, limit %s ps, %s" $core_clock_name $corner $skew $limit $verdict]
puts $handle "  layout       $::env(SKEW_DEF)"
puts $handle "  parasitics   $::env(SKEW_SPEF), all [dict size $tree_nets] clock nets annotated"
puts $handle "  limit        $limit ps, $limit_source"
puts $handle [format "  sinks        %d: %d register clock pins, %d of them behind %d clock gates" \
                [dict size $latencies] $register_sinks $gated_registers [dict size $gates]]
puts $handle [format "               and %d clock pins of %d SRAMs" $sram_sinks [dict size $srams]]
puts $handle [format "  latency      least %.1f ps, greatest %.1f ps, mean %.1f ps" $least $greatest $mean]
puts $handle [format "  worst pair   %.1f ps at %s" $least $least_pin]
puts $handle [format "               %.1f ps at %s" $greatest $greatest_pin]
puts $handle [format "  %-28s %6s %9s %9s %9s" group sinks least greatest mean]
foreach group [lsort -dictionary [dict keys $by_group]] {
  lassign [spread [dict get $by_group $group]] group_least group_greatest group_mean
  puts $handle [format "  %-28s %6d %9.1f %9.1f %9.1f" $group [llength [dict get $by_group $group]] \
                  $group_least $group_greatest $group_mean]
}

# mean latency of the fabric clock's registers, for the integration notes only
lassign [spread [dict values [clock_pin_latencies $fabric_clock_name $corner \
                                [register_clock_pins $fabric_clock_name]]]] fabric_least fabric_greatest fabric_mean
puts $handle [format "  %s         latency %.1f to %.1f ps, mean %.1f ps, not judged" $fabric_clock_name \
                $fabric_least $fabric_greatest $fabric_mean]
puts $handle "  Latency is the propagated arrival of the rising edge at the pin, midway between early and late."
close $handle

# progress and verdict
puts [format "skew: %s corner: %d sinks, latency %.1f to %.1f ps, mean %.1f ps" $corner [dict size $latencies] \
        $least $greatest $mean]
puts "skew: $corner corner: worst pair $least_pin and $greatest_pin"
if {$verdict ne "PASS"} {
  puts [format "skew: %s corner: FAIL, skew %.1f ps is over the limit of %s ps (%s)" $corner $skew $limit \
          $limit_source]
  exit 1
}
puts [format "skew: %s corner: PASS, skew %.1f ps within %s ps (%s)" $corner $skew $limit $limit_source]
