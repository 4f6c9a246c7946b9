# Comal-MXU rounding-mode patch

source [file join [file dirname [file dirname [file normalize [info script]]]] flow comal_mxu setup.tcl]
set block [ord::get_db_block]
set patch_start [clock seconds]
file mkdir $results_dir

## queries

# Find an instance or a pin's net by name, or stop
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[instance_pin [find_instance $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: $name/$pin is not connected"
  }
  return $net
}

# Name a master's family without drive and flavour, such as AO32 for AO32x1_ASAP7_75t_L
proc master_family {inst} {
  regexp {^(.*?)x(p?[0-9])} [[$inst getMaster] getName] - family
  return $family
}

proc is_buffer {inst} {
  return [expr {[master_family $inst] in {BUF HB1 HB2 HB3 HB4}}]
}

# Go back through the buffers that drive a net, so that a buffered copy counts as the same signal
proc unbuffered {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [lindex [input_nets [$driver getInst]] 0]
  }
  return $net
}

proc same_signal {first second} {
  return [expr {[unbuffered $first] eq [unbuffered $second]}]
}

# Go back through buffers and inverter pairs to the net that a signal repeats
proc logic_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [unbuffered $net]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [master_family [$driver getInst]] ne "INV"} {
      return $net
    }
    set inverse [unbuffered [lindex [input_nets [$driver getInst]] 0]]
    set first [net_driver $inverse]
    if {$first eq "NULL" || [master_family [$first getInst]] ne "INV"} {
      return $net
    }
    set net [lindex [input_nets [$first getInst]] 0]
  }
  return $net
}

# Find the cell that drives a net through any hold buffers, of one of the expected families
proc driver_cell {net families} {
  set driver [net_driver [unbuffered $net]]
  if {$driver eq "NULL"} {
    error "patch: net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  if {[master_family $inst] ni $families} {
    error "patch: net [$net getName] is driven by [plain_name $inst] ([[$inst getMaster] getName]), not by $families"
  }
  return $inst
}

# list the loads of a net
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# list the input nets of a cell
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follow an input port through its input and hold buffers to where the logic reads it, so that new
# loads keep the hold delay of the old ones
proc buffered_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch: no port $name"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [load_pins $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[instance_pin [[lindex $loads 0] getInst] Y] getNet]
  }
  error "patch: port $name reaches no logic through buffers"
}

# Find the output of an inverter that a net drives
proc inverse_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [master_family $inst] eq "INV"} {
      return [[instance_pin $inst Y] getNet]
    }
  }
  error "patch: net [$net getName] drives no inverter"
}

# Tell whether one net is the other through an inverter, buffers aside
proc are_inverse {first second} {
  foreach {a b} [list $first $second $second $first] {
    set driver [net_driver [unbuffered $a]]
    if {$driver ne "NULL" && [master_family [$driver getInst]] eq "INV" &&
        [unbuffered [lindex [input_nets [$driver getInst]] 0]] eq [unbuffered $b]} {
      return 1
    }
  }
  return 0
}

# Find the enable and its inverse of a register that synthesis holds with an AO32 at its D pin. One
# product takes the register's own value and the inverse of the enable, the other the new value and
# the enable.
proc hold_enables {register} {
  set mux [driver_cell [pin_net $register D] {AO32}]
  set own [pin_net $register QN]
  set products {{A1 A2 A3} {B1 B2}}
  foreach hold $products other [lreverse $products] {
    set value_pins {}
    set select_pins {}
    foreach pin $hold {
      if {[are_inverse [[instance_pin $mux $pin] getNet] $own]} {
        lappend value_pins $pin
      } else {
        lappend select_pins $pin
      }
    }
    if {[llength $value_pins] == 0} {
      continue
    }
    if {[llength $select_pins] != 1} {
      error "patch: the hold product of $register has [llength $select_pins] other inputs"
    }
    set inverse [[instance_pin $mux [lindex $select_pins 0]] getNet]
    set enables {}
    foreach pin $other {
      set net [[instance_pin $mux $pin] getNet]
      if {[are_inverse $net $inverse]} {
        lappend enables $net
      }
    }
    if {[llength $enables] != 1} {
      error "patch: the hold mux of $register has no single enable beside the inverse of its hold"
    }
    return [list [lindex $enables 0] $inverse]
  }
  error "patch: the AO32 at the D pin of $register does not hold its own value"
}

# Tell whether a pin's cell reaches the D pin of a register whose name matches, through logic alone
proc reaches_register {iterm pattern} {
  set front [list [$iterm getInst]]
  set seen [dict create]
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$cell getName]]} {
            continue
          }
          dict set seen [$cell getName] 1
          if {[is_flop $cell]} {
            if {[string match $pattern [plain_name $cell]] && [[$load getMTerm] getName] eq "D"} {
              return 1
            }
          } elseif {![is_clock_gate $cell] && ![[$cell getMaster] isBlock]} {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return 0
}

# Find the clock gate on the way from a clock pin to its port, or NULL
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set net [lindex [input_nets $inst] 0]
  }
  return NULL
}

## existing signals

# Every signal that the patch reads is found from a named port, register or clock gate, in the
# structure that synthesis gave the base revision. Synthesis keeps each register's value at its
# D pin, so QN gives the inverse.
puts "patch: finding the signals that the change reads"
set signal [dict create]

# read the AHB inputs
foreach {name port} {fabric_reset_n hresetn hwdata_0 hwdata[0] haddr_2 haddr[2] haddr_3 haddr[3] haddr_4 haddr[4]
                     haddr_5 haddr[5] haddr_6 haddr[6] haddr_7 haddr[7] haddr_8 haddr[8] hwrite hwrite} {
  dict set signal $name [buffered_port $port]
}
dict set signal fabric_reset [inverse_of [dict get $signal fabric_reset_n]]

# find haddr[11:8] ORed
foreach iterm [[dict get $signal haddr_8] getITerms] {
  if {[$iterm isInputSignal] && [master_family [$iterm getInst]] eq "OR4"} {
    set ports {}
    foreach net [input_nets [$iterm getInst]] {
      lappend ports [[lindex [[unbuffered $net] getBTerms] 0] getName]
    }
    if {[lsort $ports] ne {{haddr[10]} {haddr[11]} {haddr[8]} {haddr[9]}}} {
      error "patch: the OR4 beside haddr\[8\] reads $ports"
    }
    dict set signal address_8_to_11 [[instance_pin [$iterm getInst] Y] getNet]
  }
}

# find the STATUS offset bits
# MODE at 0x018 shares haddr[3:2] with STATUS at 0x008, so their AND2 of haddr[3] and not haddr[2]
# serves both.
foreach iterm [[dict get $signal haddr_3] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [master_family $inst] eq "AND2"} {
    set other [lsearch -inline -not -exact [input_nets $inst] [dict get $signal haddr_3]]
    if {[are_inverse $other [dict get $signal haddr_2]]} {
      dict set signal address_3_not_2 [[instance_pin $inst Y] getNet]
    }
  }
}

# Find the OR3 that hwrite enters, which is high unless a read of word size starts, and its inputs
set not_read_gate NULL
foreach iterm [load_pins [dict get $signal hwrite]] {
  if {[master_family [$iterm getInst]] eq "OR3"} {
    set not_read_gate [$iterm getInst]
  }
}
if {$not_read_gate eq "NULL"} {
  error "patch: hwrite enters no OR3"
}
dict set signal not_read [[instance_pin $not_read_gate Y] getNet]
foreach net [input_nets $not_read_gate] {
  if {$net eq [dict get $signal hwrite]} {
    continue
  }
  if {[master_family [driver_cell $net {INV OR3}]] eq "INV"} {
    dict set signal not_transfer $net
  } else {
    dict set signal not_size_ok $net
  }
}

# Find the read data bit 0, whose AO32 holds it in the product of its own value with hresetn and no
# read. Synthesis may give either product the hold, and may repeat hresetn through an inverter pair.
set read_data_register {u_regs.hrdata[0]$_SDFFE_PP0P_}
set read_data_mux [driver_cell [pin_net $read_data_register D] {AO32}]
dict set signal read_data_0_next [pin_net $read_data_register D]
set idle_wanted [lsort [list [logic_source [dict get $signal fabric_reset_n]] [logic_source [dict get $signal not_read]]]]
foreach product {{A1 A2 A3} {B1 B2}} {
  set holds_own 0
  set idle NULL
  foreach pin $product {
    set net [[instance_pin $read_data_mux $pin] getNet]
    set driver [net_driver [unbuffered $net]]
    if {[are_inverse $net [pin_net $read_data_register QN]]} {
      set holds_own 1
    } elseif {$driver ne "NULL" && [master_family [$driver getInst]] eq "AND2" &&
              [lsort [lmap input [input_nets [$driver getInst]] {logic_source $input}]] eq $idle_wanted} {
      set idle $net
    }
  }
  if {$holds_own && $idle ne "NULL"} {
    dict set signal read_idle $idle
  }
}
if {![dict exists $signal read_idle]} {
  error "patch: the read data hold of hrdata\[0\] is not its own value with hresetn and no read"
}

# find the queue entry enables
# Each of the four entries holds 18 bits.
foreach entry {0 1 2 3} {
  lassign [hold_enables "u_regs.queue_entries\[[expr {18 * $entry}]\]\$_DFFE_PP_"] enable inverse
  dict set signal queue_enable_$entry $enable
  dict set signal queue_enable_${entry}_inverse $inverse
}

# find the head pointer and load
foreach bit {0 1} {
  dict set signal read_count_${bit}_inverse [pin_net "u_seq.read_count\[$bit\]\$_DFFE_PP_" QN]
  dict set signal read_count_$bit [inverse_of [dict get $signal read_count_${bit}_inverse]]
}
set head_mux [driver_cell [pin_net {u_seq.head_rows[0]$_DFFE_PP_} D] {OAI21}]
if {![same_signal [[instance_pin $head_mux A1] getNet] [pin_net {u_seq.head_rows[0]$_DFFE_PP_} QN]]} {
  error "patch: the hold of head_rows\[0\] does not read its own value on A1"
}
dict set signal head_load [[instance_pin $head_mux A2] getNet]
set head_load_driver [net_driver [unbuffered [dict get $signal head_load]]]
if {$head_load_driver ne "NULL" && [master_family [$head_load_driver getInst]] eq "INV"} {
  dict set signal head_load_inverse [lindex [input_nets [$head_load_driver getInst]] 0]
} else {
  dict set signal head_load_inverse [inverse_of [dict get $signal head_load]]
}

# find the segment pair enables
# Each of the two pairs holds 16 bits.
foreach pair {0 1} {
  lassign [hold_enables "u_seq.pair_segment\[[expr {16 * $pair}]\]\$_DFFE_PP_"] enable inverse
  dict set signal pair_enable_$pair $enable
  dict set signal pair_enable_${pair}_inverse $inverse
}

# Find the start of a tile's first segment and the slot it takes. Each slot's rows load on the AND of
# the shared start and the slot's select, ORed with the reset, which slot_round must not see.
set load_terms {}
foreach slot {0 1} {
  set rows_mux [driver_cell [pin_net "u_seq.slot_rows\[[expr {4 * $slot}]\]\$_DFFE_PP_" D] {AO32}]
  set load_gates {}
  foreach net [input_nets $rows_mux] {
    set driver [net_driver [unbuffered $net]]
    if {$driver ne "NULL" && [master_family [$driver getInst]] eq "AO21"} {
      lappend load_gates [$driver getInst]
    }
  }
  if {[llength [lsort -unique $load_gates]] != 1} {
    error "patch: the hold of slot_rows\[[expr {4 * $slot}]\] reads [llength $load_gates] AO21 loads"
  }
  set load_gate [lindex $load_gates 0]
  lappend load_terms [list [[instance_pin $load_gate A1] getNet] [[instance_pin $load_gate A2] getNet]]
}
foreach net [lindex $load_terms 0] {
  if {$net in [lindex $load_terms 1]} {
    dict set signal tile_start $net
  }
}
foreach slot {0 1} {
  dict set signal slot_select_$slot [lsearch -inline -not -exact [lindex $load_terms $slot] [dict get $signal tile_start]]
}
if {![are_inverse [dict get $signal slot_select_0] [dict get $signal slot_select_1]]} {
  error "patch: the slot selects of slot_rows are not each other's inverse"
}

# find the compute pair and served slot
foreach {name register} {compute_pair {u_seq.compute_pair$_DFFE_PP_} serve_slot {u_drain.serve_slot$_DFFE_PP_}} {
  dict set signal ${name}_inverse [pin_net $register QN]
  dict set signal $name [inverse_of [dict get $signal ${name}_inverse]]
}

# Find the drain's wake, the load enable of upper_rows. Synthesis holds the register with an OAI22
# that reads its own value or wake and the new value or no wake, or with an AO32 as elsewhere.
set wake_register {u_drain.upper_rows$_DFFE_PP_}
set wake_mux [driver_cell [pin_net $wake_register D] {OAI22 AO32}]
if {[master_family $wake_mux] eq "AO32"} {
  dict set signal wake [lindex [hold_enables $wake_register] 0]
} else {
  if {![same_signal [[instance_pin $wake_mux A1] getNet] [pin_net $wake_register QN]]} {
    error "patch: the hold of upper_rows does not read its own value on A1"
  }
  dict set signal wake [[instance_pin $wake_mux A2] getNet]
  if {![are_inverse [dict get $signal wake] [[instance_pin $wake_mux B2] getNet]]} {
    error "patch: the hold of upper_rows has no wake and inverse on A2 and B2"
  }
}

# Find the enable of the drain's clock gate
# The rounding stage runs on the drain's gated clock, and toward_zero with it in the RTL, so the
# spare flop on the free clock loads only while that gate is enabled.
set guard_register [find_instance {u_drain.u_convert.normal_guard$_DFFE_PP_}]
set drain_gate [clock_gate_of [instance_pin $guard_register CLK]]
if {$drain_gate eq "NULL"} {
  error "patch: normal_guard has no clock gate"
}
dict set signal drain_gate_enable [[instance_pin $drain_gate ENA] getNet]

# Find the rounding loads of the guard, every load that reaches out_value, leaving the scan chain and
# the register's own hold
dict set signal guard_inverse [[instance_pin $guard_register QN] getNet]
set guard_loads {}
foreach iterm [[dict get $signal guard_inverse] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  if {[reaches_register $iterm {u_drain.u_convert.out_value*}]} {
    lappend guard_loads $iterm
  } elseif {![reaches_register $iterm {u_drain.u_convert.normal_guard*}]} {
    error "patch: [plain_name [$iterm getInst]] reads normal_guard and reaches neither out_value nor its hold"
  }
}
if {[llength $guard_loads] == 0} {
  error "patch: normal_guard reaches no out_value bit"
}

# print the signals found
dict for {name net} $signal {
  puts [format "  %-28s %s" $name [$net getName]]
}

## the patch

# Every new register lives in one spare flop, which stores it as synthesis does: D takes the next
# value and QN gives the inverse. The equivalence checks pair a renamed register with its partner
# only at the same polarity, so a flop that stored the inverse would find none. Each table row joins
# a spare's pin to a net by name: a signal found above, a spare flop's output, or a new net that the
# row's output pin drives. Inputs left out stay tied low.
set new_registers {
  u_regs.mode_write_pending  spare_regs_read_flop_0     hclk
  u_regs.mode_round          spare_regs_read_flop_1     hclk
  u_regs.queue_round[0]      spare_regs_queue_flop_0    hclk
  u_regs.queue_round[1]      spare_regs_queue_flop_1    hclk
  u_regs.queue_round[2]      spare_regs_queue_flop_2    hclk
  u_regs.queue_round[3]      spare_regs_queue_flop_3    hclk
  u_seq.head_round           spare_seq_head_flop_0      clk
  u_seq.pair_round[0]        spare_seq_segments_flop_0  clk
  u_seq.pair_round[1]        spare_seq_segments_flop_1  clk
  u_seq.slot_round[0]        spare_seq_slots_flop_0     clk
  u_seq.slot_round[1]        spare_seq_slots_flop_1     clk
  u_drain.toward_zero        spare_drain_round_flop_0   clk
}

# collect the table rows
set connections {}
proc connect_spares {rows} {
  foreach {spare pins} $rows {
    foreach {pin net} $pins {
      lappend ::connections $spare $pin $net
    }
  }
}

# decode the MODE word
# The word has haddr[11:5] clear and haddr[4:2] at 3'b110. A spare buffer delays haddr[4], whose
# path to mode_write_pending is the shortest from an AHB input and kept about 5 ps of hold at the fast
# corner on estimated wires, under the 6 ps goal.
connect_spares {
  spare_regs_write_nor2_0   {A address_8_to_11  B haddr_5  Y address_upper_clear_low}
  spare_regs_write_nor2_1   {A haddr_6  B haddr_7  Y address_upper_clear_high}
  spare_regs_write_nand2_0  {A address_upper_clear_low  B address_upper_clear_high  Y address_upper_set}
  spare_regs_read_buf_0     {A haddr_4  Y haddr_4_delayed}
  spare_regs_read_nand2_0   {A haddr_4_delayed  B address_3_not_2  Y mode_word_inverse}
  spare_regs_read_nor2_0    {A address_upper_set  B mode_word_inverse  Y mode_selected}
}

# set mode_write_pending on a MODE write
# The write is of word size, and hresetn clears it. An AOI22 with its pairs joined serves as a NOR2,
# and an AO22 with one pair tied low as an AND2.
connect_spares {
  spare_regs_write_aoi22_0  {A1 not_transfer  A2 not_transfer  B1 not_size_ok  B2 not_size_ok  Y transfer_ok}
  spare_regs_write_ao22_0   {A1 transfer_ok  A2 read_idle  Y write_start}
  spare_regs_read_nand2_1   {A mode_selected  B write_start  Y mode_write_pending_next_inverse}
  spare_regs_read_inv_1     {A mode_write_pending_next_inverse  Y mode_write_pending_next}
  spare_regs_read_flop_0    {D mode_write_pending_next  QN mode_write_pending_inverse}
  spare_regs_read_inv_0     {A mode_write_pending_inverse  Y mode_write_pending}
}

# take hwdata[0] into mode_round
# It loads in the data phase of a MODE write, and hresetn clears it.
connect_spares {
  spare_regs_write_inv_0    {A mode_round_inverse  Y mode_round}
  spare_regs_write_ao22_1   {A1 mode_write_pending  A2 hwdata_0  B1 mode_write_pending_inverse  B2 mode_round
                             Y mode_round_next}
  spare_regs_write_nand2_1  {A fabric_reset_n  B mode_round_next  Y mode_round_stored_inverse}
  spare_regs_write_inv_1    {A mode_round_stored_inverse  Y mode_round_stored}
  spare_regs_read_flop_1    {D mode_round_stored  QN mode_round_inverse}
}

# return ROUND on a MODE read
# The next ROUND is ORed into the read data of the listed registers, which MODE never selects.
connect_spares {
  spare_regs_read_nor2_1    {A not_read  B fabric_reset  Y read_start}
  spare_regs_read_ao22_0    {A1 read_start  A2 mode_selected  Y mode_read}
  spare_regs_read_ao22_1    {A1 read_data_0_next  A2 read_data_0_next  B1 mode_read  B2 mode_round_next
                             Y read_data_0_with_mode}
}

# take ROUND into the written entry
# From here on each flop's hold is a multiplexer of inverted inputs: an AOI22 of the inverses gives
# the next value, as does an OAI22 with the enable's terms swapped, and an AO22 gives its inverse.
connect_spares {
  spare_regs_queue_aoi22_0  {A1 queue_enable_0  A2 mode_round_inverse  B1 queue_enable_0_inverse
                             B2 queue_round_0_inverse  Y queue_round_0_next}
  spare_regs_queue_flop_0   {D queue_round_0_next  QN queue_round_0_inverse}
  spare_regs_queue_oai22_0  {A1 queue_enable_1_inverse  A2 mode_round_inverse  B1 queue_enable_1
                             B2 queue_round_1_inverse  Y queue_round_1_next}
  spare_regs_queue_flop_1   {D queue_round_1_next  QN queue_round_1_inverse}
  spare_regs_queue_ao22_0   {A1 queue_enable_2  A2 mode_round_inverse  B1 queue_enable_2_inverse
                             B2 queue_round_2_inverse  Y queue_round_2_next_inverse}
  spare_regs_queue_inv_0    {A queue_round_2_next_inverse  Y queue_round_2_next}
  spare_regs_queue_flop_2   {D queue_round_2_next  QN queue_round_2_inverse}
  spare_regs_queue_ao22_1   {A1 queue_enable_3  A2 mode_round_inverse  B1 queue_enable_3_inverse
                             B2 queue_round_3_inverse  Y queue_round_3_next_inverse}
  spare_regs_queue_inv_1    {A queue_round_3_next_inverse  Y queue_round_3_next}
  spare_regs_queue_flop_3   {D queue_round_3_next  QN queue_round_3_inverse}
}

# load head_round with the head
connect_spares {
  spare_seq_head_ao22_0      {A1 read_count_0  A2 queue_round_1_inverse  B1 read_count_0_inverse
                              B2 queue_round_0_inverse  Y head_entry_round_low_inverse}
  spare_seq_head_ao22_1      {A1 read_count_0  A2 queue_round_3_inverse  B1 read_count_0_inverse
                              B2 queue_round_2_inverse  Y head_entry_round_high_inverse}
  spare_seq_segments_ao22_0  {A1 read_count_1  A2 head_entry_round_high_inverse  B1 read_count_1_inverse
                              B2 head_entry_round_low_inverse  Y head_entry_round_inverse}
  spare_seq_head_aoi22_0     {A1 head_load  A2 head_entry_round_inverse  B1 head_load_inverse
                              B2 head_round_inverse  Y head_round_next}
  spare_seq_head_flop_0      {D head_round_next  QN head_round_inverse}
}

# take head_round into the pair
connect_spares {
  spare_seq_segments_aoi22_0  {A1 pair_enable_0  A2 head_round_inverse  B1 pair_enable_0_inverse
                               B2 pair_round_0_inverse  Y pair_round_0_next}
  spare_seq_segments_flop_0   {D pair_round_0_next  QN pair_round_0_inverse}
  spare_seq_segments_oai22_0  {A1 pair_enable_1_inverse  A2 head_round_inverse  B1 pair_enable_1
                               B2 pair_round_1_inverse  Y pair_round_1_next}
  spare_seq_segments_flop_1   {D pair_round_1_next  QN pair_round_1_inverse}
}

# take the pair's bit into the slot
# It loads when a tile's first segment starts computing on the slot.
connect_spares {
  spare_seq_slots_ao22_0   {A1 compute_pair  A2 pair_round_1_inverse  B1 compute_pair_inverse
                            B2 pair_round_0_inverse  Y slot_round_source_inverse}
  spare_seq_slots_nand2_0  {A tile_start  B slot_select_0  Y slot_round_0_load_inverse}
  spare_seq_slots_inv_0    {A slot_round_0_load_inverse  Y slot_round_0_load}
  spare_seq_slots_aoi22_0  {A1 slot_round_0_load  A2 slot_round_source_inverse  B1 slot_round_0_load_inverse
                            B2 slot_round_0_inverse  Y slot_round_0_next}
  spare_seq_slots_flop_0   {D slot_round_0_next  QN slot_round_0_inverse}
  spare_seq_slots_nand2_1  {A tile_start  B slot_select_1  Y slot_round_1_load_inverse}
  spare_seq_slots_inv_1    {A slot_round_1_load_inverse  Y slot_round_1_load}
  spare_seq_slots_oai22_0  {A1 slot_round_1_load_inverse  A2 slot_round_source_inverse  B1 slot_round_1_load
                            B2 slot_round_1_inverse  Y slot_round_1_next}
  spare_seq_slots_flop_1   {D slot_round_1_next  QN slot_round_1_inverse}
}

# take the served slot's bit at wake
# It loads at wake while the drain's clock runs. The slot select sits beside the sequencer, where the
# slots and the served slot are, and a buffer drives its wire across the die to the flop beside the
# rounding stage.
connect_spares {
  spare_drain_slot_ao22_0    {A1 serve_slot  A2 slot_round_1_inverse  B1 serve_slot_inverse
                              B2 slot_round_0_inverse  Y toward_zero_source_select_inverse}
  spare_drain_slot_buf_0     {A toward_zero_source_select_inverse  Y toward_zero_source_inverse}
  spare_drain_round_ao22_0   {A1 drain_gate_enable  A2 wake  Y toward_zero_load}
  spare_drain_round_inv_0    {A toward_zero_load  Y toward_zero_load_inverse}
  spare_drain_round_aoi22_0  {A1 toward_zero_load  A2 toward_zero_source_inverse  B1 toward_zero_load_inverse
                              B2 toward_zero_inverse  Y toward_zero_next}
  spare_drain_round_flop_0   {D toward_zero_next  QN toward_zero_inverse}
  spare_drain_round_inv_1    {A toward_zero_inverse  Y toward_zero}
}

# gate the rounding increment
# The guard reads as clear while rounding toward zero, so the increment is never taken. The AO22 with
# its pairs joined gives the guard's inverse OR toward_zero.
connect_spares {
  spare_drain_round_ao22_1  {A1 guard_inverse  A2 guard_inverse  B1 toward_zero  B2 toward_zero
                             Y round_guard_inverse}
}

# move existing pins to new nets
set moved_pins [list [instance_pin [find_instance {u_regs.hrdata[0]$_SDFFE_PP0P_}] D] read_data_0_with_mode]
foreach iterm $guard_loads {
  lappend moved_pins $iterm round_guard_inverse
}

## checks before the patch

# map spare kinds to the settings' masters
set spare_masters [dict create flop $spare_flop]
foreach {master_name count} $spare_gates {
  dict set spare_masters [string tolower [lindex [split $master_name x] 0]] $master_name
}

# List the loads of a net through buffers, which hold repair puts on the scan chain too
proc scan_loads {net} {
  set loads {}
  foreach iterm [load_pins $net] {
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[scan_loads [[instance_pin [$iterm getInst] Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Check that each named spare exists, has the expected master and is unused: every input on a
# spare tie net, a gate's output open, a flop's output on the scan chain alone, hold buffers aside
puts "patch: checking the named spares"
set faults {}
set spares [lsort -unique [concat [lmap {spare pin net} $connections {set spare}] \
  [lmap {register spare clock} $new_registers {set spare}]]]
foreach spare $spares {
  if {![regexp "^${spare_prefix}(.*)_(\[a-z0-9\]+)_(\[0-9\]+)\$" $spare - cluster kind index] ||
      ![dict exists $spare_masters $kind]} {
    lappend faults "$spare is no spare name"
    continue
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    lappend faults "$spare does not exist"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    lappend faults "$spare is a [[$inst getMaster] getName], not a [dict get $spare_masters $kind]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {CLK SE SI}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tie [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $spare_tie ||
          ![string match "${spare_prefix}${cluster}_*" [plain_name [$tie getInst]]]} {
        lappend faults "$spare/$pin is not tied low in its cluster"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [scan_loads $net] {
        if {!($kind eq "flop" && [[$load getMTerm] getName] eq "SI")} {
          lappend faults "$spare/$pin already drives [plain_name [$load getInst]]/[[$load getMTerm] getName]"
        }
      }
    }
  }
}
fail_on_faults "named spares" $faults

# Check that each table row names a pin of its spare, that no pin is joined twice, that every net
# read is found or driven, and that every new net has one driver
set faults {}
set new_nets [dict create]
set joined [dict create]
set aliases [dict create]
foreach {spare pin name} $connections {
  set iterm [[$block findInst $spare] findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend faults "$spare has no pin $pin"
    continue
  }
  if {[dict exists $joined $spare/$pin]} {
    lappend faults "$spare/$pin is joined twice"
  }
  dict set joined $spare/$pin 1
  if {[$iterm isOutputSignal]} {
    if {[dict exists $signal $name] || [dict exists $new_nets $name] || [dict exists $aliases $name]} {
      lappend faults "$name is driven twice"
    } elseif {[string match *_flop_* $spare]} {
      dict set aliases $name [$iterm getNet]
    } else {
      dict set new_nets $name $iterm
    }
  }
}
set read_names [lmap {spare pin name} $connections {set name}]
foreach {iterm name} $moved_pins {
  lappend read_names $name
}
foreach name $read_names {
  if {![dict exists $signal $name] && ![dict exists $new_nets $name] && ![dict exists $aliases $name]} {
    lappend faults "$name is read but neither found nor driven"
  }
}
dict for {name iterm} $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend faults "net $name exists already"
  }
}
fail_on_faults "patch tables" $faults

# Record every cell and every pin's net, to compare after the patch
proc layout_state {} {
  set cells [dict create]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list $cells $pins]
}
lassign [layout_state] cells_before pins_before

## edits

# Free the spares and their tie nets from dont_touch while their pins move, and keep them after
proc with_spare_free {iterm script} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net_kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$net_kept} {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch $kept
}

# create the new nets
set made 0
set broken 0
dict for {name iterm} $new_nets {
  dict set signal $name [odb::dbNet_create $block $name]
}
set signal [dict merge $signal $aliases]

# join the spare pins
# An input leaves its tie first.
puts "patch: joining [expr {[llength $connections] / 3}] spare pins"
foreach {spare pin name} $connections {
  set iterm [[$block findInst $spare] findITerm $pin]
  set net [dict get $signal $name]
  if {[$iterm getNet] eq $net} {
    continue
  }
  with_spare_free $iterm {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr broken
    }
    $iterm connect $net
    incr made
  }
  puts [format "  %-28s %-3s joins %s" $spare $pin [$net getName]]
}

# move the existing pins
foreach {iterm name} $moved_pins {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal $name]
  incr broken
  incr made
  puts [format "  %-28s %-3s leaves %s for %s" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] \
    [$old getName] $name]
}
puts "patch: $made connections made, $broken broken"

## checks after the patch

# Check that no cell was added, removed, moved or resized, and find every net whose pins changed
puts "patch: checking the patched layout"
lassign [layout_state] cells_after pins_after
set faults {}
if {[dict size $cells_after] != [dict size $cells_before]} {
  lappend faults "[dict size $cells_before] cells before, [dict size $cells_after] after"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "$name was removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend faults "$name changed from $state to [dict get $cells_after $name]"
  }
}
set touched [dict create]
dict for {pin old} $pins_before {
  set new [dict get $pins_after $pin]
  if {$new eq $old} {
    continue
  }
  if {$old ne "" && $new eq ""} {
    lappend faults "$pin was connected to $old and is left open"
  }
  foreach name [list $old $new] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
}
fail_on_faults "cells and pins" $faults

# Check each touched net: one driver, some load, a signal net without special wiring
set faults {}
dict for {name -} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$drivers != 1} {
    lappend faults "$name has $drivers drivers"
  }
  set driver [net_driver $net]
  if {$loads == 0 && ($driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie)} {
    lappend faults "$name drives nothing"
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    lappend faults "$name is a [string tolower [$net getSigType]] net"
  }
}

# Check that each used spare's unlisted inputs are still tied, and that each output drives a load
foreach spare $spares {
  set inst [$block findInst $spare]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![dict exists $joined $spare/$pin] && $pin ni {CLK SE SI}} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie} {
        lappend faults "$spare/$pin is no longer tied"
      }
    }
    if {[$iterm isOutputSignal] && [dict exists $joined $spare/$pin]} {
      if {[llength [load_pins [$iterm getNet]]] == 0} {
        lappend faults "$spare/$pin drives nothing"
      }
    }
  }
}

# Check that every new register's flop is clocked by its clock, on the free branch
foreach {register spare clock} $new_registers {
  set clock_pin [instance_pin [$block findInst $spare] CLK]
  if {[clock_source $clock_pin] ne $clock} {
    lappend faults "$spare ($register) is clocked from [clock_source $clock_pin], not $clock"
  }
  if {[clock_gate_of $clock_pin] ne "NULL"} {
    lappend faults "$spare ($register) is behind the clock gate [plain_name [clock_gate_of $clock_pin]]"
  }
  if {![dict exists $joined $spare/D]} {
    lappend faults "$spare ($register) has no next state"
  }
}
fail_on_faults "patched nets and spares" $faults

## results

# count spares by cluster and kind
set used [dict create]
foreach spare $spares {
  regexp "^${spare_prefix}(.*)_(\[a-z0-9\]+)_\[0-9\]+\$" $spare - cluster kind
  dict lappend used $cluster $kind
}
dict for {cluster kinds} $used {
  set counts {}
  foreach kind [lsort -unique $kinds] {
    lappend counts "[llength [lsearch -all $kinds $kind]] $kind"
  }
  puts [format "patch: %-14s %s" $cluster [join $counts ", "]]
}
puts "patch: [llength $spares] spares, $made connections made, $broken broken, [dict size $touched] nets touched"

# write the patched layout
# The touched nets keep the base revision's wiring, which the routing step takes off before it
# routes them again.
write_db $results_dir/patch.odb
write_def $results_dir/patch.def
write_verilog $results_dir/patch.v

# list the touched nets
set handle [open $results_dir/patch_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# list each new register's flop
# The flops keep their spare names and store the register as synthesis does, with its inverse at QN.
set handle [open $results_dir/patch_registers.txt w]
foreach {register spare clock} $new_registers {
  puts $handle "$register $spare $clock QN inverted"
}
close $handle
puts "patch: done in [expr {[clock seconds] - $patch_start}] s"
