# Comal-MXU clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_start [clock seconds]

# price clock wires on the layer that carries them
set_wire_rc -clock -layer $clock_wire_layer

# a buffer between every data port and its logic
buffer_ports -buffer_cell $port_buffer
detailed_placement

# clock gates on the core clock, the SRAM gates apart
set core_net [clock_port_net $core_clock_name]
set fabric_net [clock_port_net $fabric_clock_name]
set gates {}
set sram_gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} {
    continue
  }
  set drives_macro 0
  foreach load [[[instance_pin $inst GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    lappend sram_gates $inst
  } else {
    lappend gates $inst
  }
}
if {[llength $gates] != $clock_gate_count} {
  error "clock tree: [llength $gates] clock gates on $core_clock_name, $clock_gate_count expected"
}
set expected_sram_gates [expr {[info exists sram_gate_count] ? $sram_gate_count : 0}]
if {[llength $sram_gates] != $expected_sram_gates} {
  error "clock tree: [llength $sram_gates] SRAM clock gates, $expected_sram_gates expected"
}

# bank gates behind the group gates
set bank_gates {}
foreach gate $gates {
  foreach iterm [[[instance_pin $gate GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      lappend bank_gates [$iterm getInst]
    }
  }
}
set expected_bank_gates [expr {[info exists bank_gate_count] ? $bank_gate_count : 0}]
if {[llength $bank_gates] != $expected_bank_gates} {
  error "clock tree: [llength $bank_gates] bank clock gates behind the group gates, $expected_bank_gates expected"
}

# Take the SRAM clock pins off the core clock. The tree builder would otherwise put them on a
# macro tree of their own, clocked well before the registers, which costs hold buffers.
set macro_clock_pins [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clock_pins] SRAMs taken off $core_clock_name"

# ungated registers by unit, spare flops by their quarter of the core
set ungated [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![is_clock_gate $inst]} {
    set unit [lindex [split [plain_name $inst] .] 0]
    if {[info exists spare_prefix] && [string match ${spare_prefix}* $unit]} {
      set unit [spare_clock_group $inst]
    }
    dict lappend ungated $unit $iterm
  }
}

# a root buffer at the centre of each unit's ungated registers
set leaf_nets {}
dict for {unit iterms} $ungated {
  lassign [pins_centre $iterms] x y
  lappend leaf_nets [split_net $core_net $iterms $clock_buffer clock_${unit}_root $x $y]
  puts [format "clock tree: %d ungated registers of %s under a root at (%.1f, %.1f) um" [llength $iterms] $unit $x $y]
}
foreach gate $gates {
  lappend leaf_nets [[instance_pin $gate GCLK] getNet]
}
detailed_placement

# Bar SLVT while the tree is built, since the builder sizes its cells across every library.
set_dont_use $repair_only_cells

# The bank gates' subtrees are built first, so that each group's subtree sees the delay behind
# them and taps them earlier than its own registers.
set leaf_options {}
if {[info exists leaf_slew]} {
  lappend leaf_options -max_slew $leaf_slew
}
if {[llength $bank_gates]} {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $subtree_max_skew \
    {*}$leaf_options -clk_nets [lmap gate $bank_gates {[[instance_pin $gate GCLK] getNet] getName}]
}

# a balanced subtree under each gate and each root
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $subtree_max_skew \
  {*}$leaf_options -clk_nets [lmap net $leaf_nets {$net getName}]

# hang each SRAM on a branch buffer beside its clock pins
set branch 0
dict for {inst iterms} $macro_clock_pins {
  lassign [pins_centre $iterms] pin_x pin_y
  lassign [beside_macro $inst $pin_x $pin_y [expr {$macro_halo + $macro_branch_distance}]] x y
  split_net $core_net $iterms $clock_buffer clock_macro_branch_$branch $x $y
  puts [format "clock tree: %s clocked from a branch at (%.1f, %.1f) um" [plain_name $inst] $x $y]
  incr branch
}

# a buffer beside each SRAM clock pin behind its gate
set lead_buffers {}
foreach gate $sram_gates {
  set gated_net [[instance_pin $gate GCLK] getNet]
  set iterms {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  set inst [[lindex $iterms 0] getInst]
  lassign [pins_centre $iterms] pin_x pin_y
  lassign [beside_macro $inst $pin_x $pin_y [expr {$macro_halo + $macro_branch_distance}]] x y
  set branch_net [split_net $gated_net $iterms $sram_clock_buffer clock_macro_branch_$branch $x $y]
  puts [format "clock tree: %s gated by %s through a buffer at (%.1f, %.1f) um" [plain_name $inst] \
          [plain_name $gate] $x $y]

  # Delay buffers stand between the gate and its branch while the trunk is built, so that the
  # trunk taps the gate early by their delay. They are taken out once the trunk stands.
  set branch_input [instance_pin [$block findInst clock_macro_branch_${branch}_buffer] A]
  for {set stage 0} {$stage < $sram_lead_buffers} {incr stage} {
    set name clock_macro_lead_${branch}_$stage
    split_net $gated_net [list $branch_input] $sram_lead_buffer $name $x $y
    set branch_input [instance_pin [$block findInst ${name}_buffer] A]
    lappend lead_buffers ${name}_buffer
  }
  incr branch
}
detailed_placement

# The trunks balance the gates, the roots and the SRAM branches by the delay behind each.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $trunk_max_skew \
  -clk_nets [list [$core_net getName] [$fabric_net getName]]
unset_dont_use $repair_only_cells
detailed_placement
global_connect
puts "clock tree: built in [expr {[clock seconds] - $stage_start}] s"

# Take the delay buffers out again: each SRAM branch now hangs straight on its gate, ahead of the
# registers by about the delay that the buffers had.
if {[llength $lead_buffers]} {
  foreach name $lead_buffers {
    set buffer [$block findInst $name]
    set input_net [[instance_pin $buffer A] getNet]
    set output_net [[instance_pin $buffer Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  detailed_placement
  set lead_corner [lindex $::env(LAYOUT_CORNERS) 0]
  estimate_parasitics -placement
  lassign [spread [dict values [clock_pin_latencies $core_clock_name $lead_corner \
                                  [register_clock_pins $core_clock_name]]]] - - register_mean
  foreach gate $sram_gates {
    set macro_pins {}
    foreach iterm [[[instance_pin $gate GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        foreach load [[[instance_pin $inst Y] getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            lappend macro_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          }
        }
      }
    }
    lassign [spread [dict values [clock_pin_latencies $core_clock_name $lead_corner $macro_pins]]] - - pin_mean
    puts [format "clock tree: %s pins %.1f ps ahead of the register mean of %.1f ps at the %s corner" \
            [plain_name $gate] [expr {$register_mean - $pin_mean}] $register_mean $lead_corner]
  }
}

# Keep the tree as built. Setup repair would otherwise resize its buffers, to SLVT too.
set tree_cells [concat [clock_tree_cells $core_net] [clock_tree_cells $fabric_net]]
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
puts "clock tree: [llength $tree_cells] buffers and gates kept as built"

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Where the settings ask for it, bring the fabric clock's mean insertion delay up to the core clock's
# at the slow corner, with buffers in series between its port and its tree.
if {[info exists fabric_latency_match] && $fabric_latency_match} {
  set match_corner [lindex $::env(LAYOUT_CORNERS) 0]
  lassign [spread [dict values [clock_pin_latencies $core_clock_name $match_corner \
                                  [register_clock_pins $core_clock_name]]]] - - core_mean
  set fabric_pins [register_clock_pins $fabric_clock_name]
  set fabric_port [lindex [$fabric_net getBTerms] 0]
  set port_box [$fabric_port getBBox]
  set delay_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set delay_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set delay_buffers {}
  while {1} {
    lassign [spread [dict values [clock_pin_latencies $fabric_clock_name $match_corner $fabric_pins]]] - - fabric_mean
    set deficit [expr {$core_mean - $fabric_mean}]
    puts [format "clock tree: %s mean %.1f ps against %s mean %.1f ps at the %s corner, %d delay buffers" \
            $fabric_clock_name $fabric_mean $core_clock_name $core_mean $match_corner [llength $delay_buffers]]
    if {$deficit < $fabric_latency_tolerance} {
      break
    }
    if {[llength $delay_buffers] >= 24} {
      error "clock tree: $fabric_clock_name is still [format %.1f $deficit] ps short after 24 delay buffers"
    }
    # the tree's root is kept as built, so it is released for the moment it takes to move its input
    set loads [$fabric_net getITerms]
    set kept [lmap iterm $loads {$iterm getInst}]
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    set name clock_${fabric_clock_name}_delay_[llength $delay_buffers]
    split_net $fabric_net $loads $fabric_delay_buffer $name $delay_x $delay_y
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    lappend delay_buffers [$block findInst ${name}_buffer]
    estimate_parasitics -placement
  }
  detailed_placement
  global_connect
  foreach inst $delay_buffers {
    $inst setDoNotTouch 1
    lappend tree_cells $inst
  }
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, then hold at the fast corner
set repair_start [clock seconds]
set hold_buffers_before [hold_buffer_count]
repair_timing -setup -setup_margin $setup_margin
if {[info exists power_recovery_percent]} {
  repair_timing -recover_power $power_recovery_percent
  report_worst_slack -max -digits 1
}
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
set hold_buffers [expr {[hold_buffer_count] - $hold_buffers_before}]
detailed_placement
puts "clock tree: repair took [expr {[clock seconds] - $repair_start}] s, $hold_buffers hold buffers"

# placement checks
check_legal_placement
check_supplies {VDD VSS} 0
check_constraints

# tree cells in LVT
foreach inst $tree_cells {
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
    error "clock tree: [plain_name $inst] is a [[$inst getMaster] getName], not LVT"
  }
}

# threshold voltage mix
check_slvt_share "clock tree" $slvt_share_limit

# skew and latency at each corner
set corners [lmap scene [get_scenes *] {get_name $scene}]
set tree [report_clock_tree $core_clock_name $corners [clock_groups $core_net] $scan_flop_pins \
            $results_dir/cts_skew.rpt]
set handle [open $results_dir/cts_skew.rpt r]
puts -nonewline [read $handle]
close $handle
dict for {corner figures} $tree {
  lassign $figures least greatest mean skew port_offset
  if {$skew > $core_skew_limit} {
    error [format "clock tree: %s skew %.1f ps at the %s corner is over the specification's %.0f ps" \
             $core_clock_name $skew $corner $core_skew_limit]
  }
  if {$port_offset > $port_register_offset_limit} {
    error [format "clock tree: a port register of %s is %.1f ps off the mean at the %s corner, over %.0f ps" \
             $core_clock_name $port_offset $corner $port_register_offset_limit]
  }
}

# timing after repair
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $results_dir/cts_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_cell_usage

# clock tree database
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
write_verilog $results_dir/cts.v
puts "clock tree: done in [expr {[clock seconds] - $stage_start}] s"
