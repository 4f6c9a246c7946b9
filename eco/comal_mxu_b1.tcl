# Comal-MXU directed rounding patch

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


## existing signals

# B0's layout is released and rebuilds byte for byte, so the patch reads its nets by name. Each row
# gives the cell and pin that must drive the net, and the patch stops if B0's netlist says otherwise.
# scripts/match_signals.py found each name as the net that carries the function of the row's net in
# release 1.6's B0 (commit d9229f1). The queue entries' enables, which match every constant net
# there, come from the holds of queue_round, and the drain's gate enable, which now also holds the
# gate open in reset, from the gate of toward_zero.
# A signal whose name ends in _inverse is the inverse of the register or term that it names; a
# register's QN gives its inverse, since synthesis stores each register at its own polarity.
puts "patch: finding the signals that the change reads"
set existing_signals {
  haddr_2                     net1766    input1766                       Y
  haddr_3                     net1767    input1767                       Y
  haddr_4                     net1768    input1768                       Y
  haddr_5                     net1769    input1769                       Y
  haddr_10                    net1764    input1764                       Y
  haddr_11                    net1765    input1765                       Y
  address_6_to_9_set          _029679_   _067698_                        Y
  hwdata_0                    net2       rebuffer2                       Y
  hwdata_1                    net1786    input1786                       Y
  fabric_reset                _029779_   _067796_                        Y
  transfer_of_word            _029686_   _067705_                        Y
  write_kept_in_reset         _029731_   _067750_                        Y
  read_start_inverse          _029728_   _067747_                        Y
  mode_round                  _029725_   _067744_                        Y
  read_data_0_next            _029730_   _067749_                        Y
  read_data_1_next            _029737_   _067755_                        Y
  queue_enable_0              _036991_   _074780_                        Y
  queue_enable_0_inverse      net370     rebuffer370                     Y
  queue_enable_1              _029799_   _067816_                        Y
  queue_enable_1_inverse      net374     rebuffer374                     Y
  queue_enable_2              _037065_   _074854_                        Y
  queue_enable_2_inverse      _037067_   _074856_                        Y
  queue_enable_3              net378     rebuffer378                     Y
  queue_enable_3_inverse      net377     rebuffer377                     Y
  read_count_0                _029837_   _067854_                        Y
  read_count_0_inverse        _000045_   {u_seq.read_count[0]$_DFFE_PP_} QN
  read_count_1                _029838_   _067855_                        Y
  read_count_1_inverse        _000046_   {u_seq.read_count[1]$_DFFE_PP_} QN
  head_load                   _036962_   _074751_                        Y
  head_load_inverse           net332     rebuffer332                     Y
  pair_enable_0               _036906_   _074695_                        Y
  pair_enable_0_inverse       _036899_   _074688_                        Y
  pair_enable_1               _036938_   _074727_                        Y
  pair_enable_1_inverse       _036936_   _074725_                        Y
  compute_pair                _036852_   _074641_                        Y
  compute_pair_inverse        _007559_   {u_seq.compute_pair$_DFFE_PP_}  QN
  slot_load_0                 _036870_   _074659_                        Y
  slot_load_0_inverse         _038308_   _076094_                        Y
  slot_load_1                 _036889_   _074678_                        Y
  slot_load_1_inverse         _038312_   _076098_                        Y
  serve_slot                  _010101_   _048615_                        Y
  serve_slot_inverse          _007111_   {u_drain.serve_slot$_DFFE_PP_}  QN
  drain_gate_enable           _029435_   {}                              {}
  wake                        _019061_   _057270_                        Y
  guard_inverse               _007064_   {u_drain.u_convert.normal_guard$_DFFE_PP_}    QN
  sticky_inverse              _007062_   {u_drain.u_convert.normal_sticky$_DFFE_PP_}   QN
  negative                    _021302_   _059637_                        Y
  toward_zero                 _021167_   _059502_                        Y
  toward_zero_inverse         _007063_   {u_drain.toward_zero$_DFFE_PP_} QN
  done_capture_9_next         _037339_   _075128_                        Y
}
set signal [dict create]
set faults {}
foreach {name net_name driver pin} $existing_signals {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "$name: no net $net_name"
    continue
  }
  if {$driver ne ""} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL" || [plain_name [$iterm getInst]] ne $driver || [[$iterm getMTerm] getName] ne $pin} {
      lappend faults "$name: $net_name is not driven by $driver/$pin"
    }
  }
  dict set signal $name $net
}
fail_on_faults "existing signals" $faults

# Check the structure that the names stand for: the drain's gate drives the clock of toward_zero,
# the served slot and the rounding loads come from the registers that the RTL names, and the
# queue entries load on the enables given above.
set faults {}
set drain_gate [clock_gate_of [instance_pin [find_instance {u_drain.toward_zero$_DFFE_PP_}] CLK]]
if {$drain_gate eq "NULL" || [[instance_pin $drain_gate ENA] getNet] ne [dict get $signal drain_gate_enable]} {
  lappend faults "drain_gate_enable is not the enable of the clock gate of toward_zero"
}
# Trace the served slot's select back through its inverters and buffers to its register
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [plain_name $inst]
    }
    set net [lindex [input_nets $inst] 0]
  }
  return ""
}
foreach name {serve_slot serve_slot_inverse} {
  if {[source_flop [dict get $signal $name]] ne {u_drain.serve_slot$_DFFE_PP_}} {
    lappend faults "$name does not come from u_drain.serve_slot"
  }
}
foreach entry {0 1 2 3} {
  set mux [[net_driver [pin_net "u_regs.queue_round\[$entry\]\$_DFFE_PP_" D]] getInst]
  set inputs [input_nets $mux]
  foreach name [list queue_enable_$entry queue_enable_${entry}_inverse mode_round] {
    if {[dict get $signal $name] ni $inputs} {
      lappend faults "the hold of queue_round\[$entry\] does not read $name"
    }
  }
}
# The hold of toward_zero may stand behind an inverter at its D pin.
set tz_mux [[net_driver [pin_net {u_drain.toward_zero$_DFFE_PP_} D]] getInst]
if {[master_family $tz_mux] eq "INV"} {
  set tz_mux [[net_driver [lindex [input_nets $tz_mux] 0]] getInst]
}
if {[dict get $signal wake] ni [input_nets $tz_mux]} {
  lappend faults "toward_zero does not load on wake"
}
fail_on_faults "signal structure" $faults

# Find the rounding loads of the guard, the sticky bit and toward_zero: every load that reaches
# out_value, leaving the scan chain and the registers' own holds. An inverter or buffer that serves
# both, or only the scan chain, is passed through, and a load behind an inverter reads the signal
# at the other polarity.
proc rounding_leaves {name net inverted} {
  set leaves {}
  foreach iterm [load_pins $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set rounding [reaches_register $iterm {u_drain.u_convert.out_value*}]
    set hold [expr {[reaches_register $iterm {u_drain.u_convert.normal_*}] ||
                    [reaches_register $iterm {u_drain.toward_zero*}]}]
    set family [master_family $inst]
    if {$rounding == $hold && $family in {INV BUF HB1 HB2 HB3 HB4}} {
      set output [[instance_pin $inst Y] getNet]
      lappend leaves {*}[rounding_leaves $name $output [expr {$family eq "INV" ? !$inverted : $inverted}]]
    } elseif {$rounding && $hold} {
      error "patch: [plain_name $inst] reads $name and reaches both out_value and a hold"
    } elseif {$rounding} {
      lappend leaves [list $iterm $inverted]
    } elseif {!$hold} {
      error "patch: [plain_name $inst] reads $name and reaches neither out_value nor a hold"
    }
  }
  return $leaves
}
set rounding_loads [dict create]
foreach name {guard_inverse sticky_inverse toward_zero} {
  set loads [rounding_leaves $name [dict get $signal $name] 0]
  if {[llength $loads] == 0} {
    error "patch: $name reaches no out_value bit"
  }
  dict set rounding_loads $name $loads
}

# print the signals found
dict for {name net} $signal {
  puts [format "  %-28s %s" $name [$net getName]]
}

## the patch

# Every new register lives in one spare flop, which stores it as synthesis does: D takes the next
# value and QN gives the inverse. Each table row joins a spare's pin to a net by name: a signal found
# above, a spare flop's output, or a new net that the row's output pin drives. Inputs left out stay
# tied low.
set new_registers {
  u_regs.directed_write_pending  spare_regs_read_flop_0     hclk
  u_regs.directed[0]             spare_regs_read_flop_1     hclk
  u_regs.directed[1]             spare_regs_write_flop_0    hclk
  u_regs.queue_directed[0]       spare_regs_queue_flop_0    hclk
  u_regs.queue_directed[1]       spare_regs_queue_flop_1    hclk
  u_regs.queue_directed[2]       spare_regs_queue_flop_2    hclk
  u_regs.queue_directed[3]       spare_regs_queue_flop_3    hclk
  u_seq.head_directed            spare_seq_head_flop_0      clk
  u_seq.pair_directed[0]         spare_seq_segments_flop_0  clk
  u_seq.pair_directed[1]         spare_seq_segments_flop_1  clk
  u_seq.slot_directed[0]         spare_seq_slots_flop_3     clk
  u_seq.slot_directed[1]         spare_seq_slots_flop_1     clk
  u_drain.directed               spare_drain_round_flop_1   clk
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



# decode the DIRECTED word
# The word has haddr[11:5] clear and haddr[4:2] set. NAND2s and NOR2s build it beside the write
# side, and an AOI22 with its pairs joined serves as a NOR2. The last NAND2 is taken from the queue's
# cluster, whose NAND2 output has room for its route.
connect_spares {
  spare_regs_write_nor2_0   {A haddr_10  B haddr_11  Y address_10_11_clear}
  spare_regs_write_nor2_1   {A haddr_5  B address_6_to_9_set  Y address_5_to_9_clear}
  spare_regs_write_nand2_0  {A address_10_11_clear  B address_5_to_9_clear  Y address_upper_set}
  spare_regs_write_nand2_1  {A haddr_3  B haddr_2  Y address_3_2_not_set}
  spare_regs_read_nor2_0    {A address_3_2_not_set  B address_upper_set  Y address_3_2_alone}
  spare_regs_queue_nand2_0  {A address_3_2_alone  B haddr_4  Y directed_word_inverse}
}

# set directed_write_pending on a DIRECTED write of word size, cleared by hresetn
connect_spares {
  spare_regs_read_nand2_0   {A transfer_of_word  B write_kept_in_reset  Y write_start_inverse}
  spare_regs_read_nor2_1    {A write_start_inverse  B directed_word_inverse  Y directed_write_pending_next}
  spare_regs_read_flop_0    {D directed_write_pending_next  QN directed_write_pending_inverse}
  spare_regs_read_inv_0     {A directed_write_pending_inverse  Y directed_write_pending}
}

# take hwdata[1:0] into ENABLE and UP
# They load in the data phase of a DIRECTED write, and hresetn clears them. Each OAI22 gives the
# inverse of the next value, and the NOR with the fabric reset stores it.
connect_spares {
  spare_regs_read_inv_1     {A directed_enable_inverse  Y directed_enable}
  spare_regs_read_oai22_0   {A1 directed_write_pending_inverse  A2 hwdata_0  B1 directed_write_pending
                             B2 directed_enable  Y directed_enable_next_inverse}
  spare_regs_write_aoi22_0  {A1 directed_enable_next_inverse  A2 directed_enable_next_inverse  B1 fabric_reset
                             B2 fabric_reset  Y directed_enable_stored}
  spare_regs_read_flop_1    {D directed_enable_stored  QN directed_enable_inverse}
  spare_regs_write_inv_0    {A directed_up_inverse  Y directed_up}
  spare_regs_write_oai22_0  {A1 directed_write_pending_inverse  A2 hwdata_1  B1 directed_write_pending
                             B2 directed_up  Y directed_up_next_inverse}
  spare_regs_queue_nor2_0   {A directed_up_next_inverse  B fabric_reset  Y directed_up_stored}
  spare_regs_write_flop_0   {D directed_up_stored  QN directed_up_inverse}
}

# return ENABLE and UP on a DIRECTED read
# A read of another word leaves the read data as they were, since DIRECTED is selected alone.
connect_spares {
  spare_regs_read_aoi22_0   {A1 read_start_inverse  A2 read_start_inverse  B1 directed_word_inverse
                             B2 directed_word_inverse  Y directed_read}
  spare_regs_read_ao22_0    {A1 read_data_0_next  A2 read_data_0_next  B1 directed_read  B2 directed_enable_stored
                             Y read_data_0_with_directed}
  spare_regs_read_ao22_1    {A1 read_data_1_next  A2 read_data_1_next  B1 directed_read  B2 directed_up_stored
                             Y read_data_1_with_directed}
}

# take UP in place of ROUND into the written entry while ENABLE is set
connect_spares {
  spare_regs_write_ao22_0   {A1 directed_enable  A2 directed_up  B1 directed_enable_inverse  B2 mode_round
                             Y queue_round_value}
}

# take ENABLE into the written entry's second bit
# Each flop's hold is a multiplexer of inverted inputs: an AOI22 gives the next value, as does an
# OAI22 with the enable's terms swapped, and an AO22 gives its inverse.
connect_spares {
  spare_regs_queue_aoi22_0  {A1 queue_enable_0  A2 directed_enable_inverse  B1 queue_enable_0_inverse
                             B2 queue_directed_0_inverse  Y queue_directed_0_next}
  spare_regs_queue_flop_0   {D queue_directed_0_next  QN queue_directed_0_inverse}
  spare_regs_queue_oai22_0  {A1 queue_enable_1  A2 queue_directed_1_inverse  B1 queue_enable_1_inverse
                             B2 directed_enable_inverse  Y queue_directed_1_next}
  spare_regs_queue_flop_1   {D queue_directed_1_next  QN queue_directed_1_inverse}
  spare_regs_queue_ao22_0   {A1 queue_enable_2  A2 directed_enable_inverse  B1 queue_enable_2_inverse
                             B2 queue_directed_2_inverse  Y queue_directed_2_next_inverse}
  spare_regs_queue_inv_0    {A queue_directed_2_next_inverse  Y queue_directed_2_next}
  spare_regs_queue_flop_2   {D queue_directed_2_next  QN queue_directed_2_inverse}
  spare_regs_queue_ao22_1   {A1 queue_enable_3  A2 directed_enable_inverse  B1 queue_enable_3_inverse
                             B2 queue_directed_3_inverse  Y queue_directed_3_next_inverse}
  spare_regs_queue_inv_1    {A queue_directed_3_next_inverse  Y queue_directed_3_next}
  spare_regs_queue_flop_3   {D queue_directed_3_next  QN queue_directed_3_inverse}
}

# load head_directed with the head
connect_spares {
  spare_seq_head_ao22_0     {A1 read_count_0  A2 queue_directed_1_inverse  B1 read_count_0_inverse
                             B2 queue_directed_0_inverse  Y head_entry_directed_low_inverse}
  spare_seq_head_ao22_1     {A1 read_count_0  A2 queue_directed_3_inverse  B1 read_count_0_inverse
                             B2 queue_directed_2_inverse  Y head_entry_directed_high_inverse}
  spare_grid_1_0_ao22_0     {A1 read_count_1  A2 head_entry_directed_high_inverse  B1 read_count_1_inverse
                             B2 head_entry_directed_low_inverse  Y head_entry_directed_inverse}
  spare_seq_head_aoi22_0    {A1 head_load  A2 head_entry_directed_inverse  B1 head_load_inverse
                             B2 head_directed_inverse  Y head_directed_next}
  spare_seq_head_flop_0     {D head_directed_next  QN head_directed_inverse}
}

# take head_directed into the pair
connect_spares {
  spare_seq_segments_oai22_0  {A1 pair_enable_0  A2 pair_directed_0_inverse  B1 pair_enable_0_inverse
                               B2 head_directed_inverse  Y pair_directed_0_next}
  spare_seq_segments_flop_0   {D pair_directed_0_next  QN pair_directed_0_inverse}
  spare_seq_segments_aoi22_0  {A1 pair_enable_1  A2 head_directed_inverse  B1 pair_enable_1_inverse
                               B2 pair_directed_1_inverse  Y pair_directed_1_next}
  spare_seq_segments_flop_1   {D pair_directed_1_next  QN pair_directed_1_inverse}
}

# take the computing pair's bit into the slot
# The pairs sit in the west and the slots in the east, so a spare buffer on the grid between them
# repeats the wire.
connect_spares {
  spare_seq_segments_ao22_0  {A1 compute_pair  A2 pair_directed_1_inverse  B1 compute_pair_inverse
                              B2 pair_directed_0_inverse  Y slot_directed_source_select_inverse}
  spare_grid_2_1_buf_0       {A slot_directed_source_select_inverse  Y slot_directed_source_inverse}
  spare_seq_slots_oai22_0    {A1 slot_load_0  A2 slot_directed_0_inverse  B1 slot_load_0_inverse
                              B2 slot_directed_source_inverse  Y slot_directed_0_next}
  spare_seq_slots_flop_3     {D slot_directed_0_next  QN slot_directed_0_inverse}
  spare_seq_slots_aoi22_0    {A1 slot_load_1  A2 slot_directed_source_inverse  B1 slot_load_1_inverse
                              B2 slot_directed_1_inverse  Y slot_directed_1_next}
  spare_seq_slots_flop_1     {D slot_directed_1_next  QN slot_directed_1_inverse}
}

# take the served slot's bit at wake
# The drain's clock runs while its gate is enabled, and toward_zero loads on that clock at wake, so
# the spare flop on the free clock loads on wake while the gate is enabled. The slot select sits
# beside the served slot, and a buffer drives its wire to the flop beside the rounding stage.
connect_spares {
  spare_drain_slot_ao22_0    {A1 serve_slot  A2 slot_directed_1_inverse  B1 serve_slot_inverse
                              B2 slot_directed_0_inverse  Y directed_source_select_inverse}
  spare_drain_slot_buf_0     {A directed_source_select_inverse  Y directed_source_inverse}
  spare_drain_round_nand2_0  {A drain_gate_enable  B wake  Y directed_load_inverse}
  spare_drain_round_inv_0    {A directed_load_inverse  Y directed_load}
  spare_drain_round_oai22_0  {A1 directed_load  A2 directed_inverse  B1 directed_load_inverse
                              B2 directed_source_inverse  Y directed_next}
  spare_drain_round_flop_1   {D directed_next  QN directed_inverse}
  spare_drain_round_inv_1    {A directed_inverse  Y directed}
}

# round in the directed modes
# The rounding logic increments the magnitude when the guard is set, toward_zero is clear, and the
# sticky bit or the LSB is set. In a directed mode it reads a guard of guard OR sticky, a sticky bit
# of 1, and a toward_zero that is clear when the sign and UP differ, which toward_zero holds while
# directed is set; so it increments when any discarded bit is set and the sign points the way of
# the mode. The XOR2 reads toward_zero beside the rounding logic, so that the wire that led there
# keeps serving it when the rounding loads leave.
connect_spares {
  spare_drain_round_xor2_0   {A negative  B toward_zero  Y sign_against_up}
  spare_drain_round_aoi22_0  {A1 directed  A2 sign_against_up  B1 directed_inverse  B2 toward_zero_inverse
                              Y toward_zero_effective}
  spare_drain_round_ao22_0   {A1 guard_inverse  A2 sticky_inverse  B1 guard_inverse  B2 directed_inverse
                              Y guard_effective_inverse}
  spare_drain_round_ao22_1   {A1 sticky_inverse  A2 directed_inverse  Y sticky_effective_inverse}
}

# delay bit 9 of the completed-tile count into its synchronizer
# The new wiring beside the fabric clock's root slows that clock by 0.34 ps, which leaves the
# capture of bit 9 at 6.2 ps of hold in shift mode, so a spare buffer of the queue's cluster delays it.
connect_spares {
  spare_regs_queue_buf_0    {A done_capture_9_next  Y done_capture_9_delayed}
}

# move existing pins to new nets
set moved_pins [list \
  [instance_pin [find_instance {u_regs.hrdata[0]$_SDFFE_PP0P_}] D] read_data_0_with_directed \
  [instance_pin [find_instance {u_regs.hrdata[1]$_SDFFE_PP0P_}] D] read_data_1_with_directed \
  [instance_pin [find_instance {u_regs.u_done_sync.capture[9]$_DFF_P_}] D] done_capture_9_delayed]
foreach entry {0 1 2 3} {
  set mux [[net_driver [pin_net "u_regs.queue_round\[$entry\]\$_DFFE_PP_" D]] getInst]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [dict get $signal mode_round]} {
      lappend moved_pins $iterm queue_round_value
    }
  }
}
# A load behind an inverter reads the substitute's inverse, from a NOR2 of the rounding cluster with
# its inputs joined.
set free_inverters {spare_drain_round_nor2_0 spare_drain_round_nor2_1}
foreach {name effective inverse} {guard_inverse guard_effective_inverse guard_effective
                                  sticky_inverse sticky_effective_inverse sticky_effective
                                  toward_zero toward_zero_effective toward_zero_effective_inverse} {
  set made_inverse 0
  foreach load [dict get $rounding_loads $name] {
    lassign $load iterm inverted
    if {!$inverted} {
      lappend moved_pins $iterm $effective
      continue
    }
    if {!$made_inverse} {
      if {[llength $free_inverters] == 0} {
        error "patch: no spare left for the inverse of $effective"
      }
      set free_inverters [lassign $free_inverters spare]
      connect_spares [list $spare [list A $effective B $effective Y $inverse]]
      set made_inverse 1
    }
    lappend moved_pins $iterm $inverse
  }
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
  # B0's repair sized a few spare flops up, which keeps their function
  set master_name [[$inst getMaster] getName]
  if {$master_name ne [dict get $spare_masters $kind] &&
      !($kind eq "flop" && [string match {SDFHx[12]_ASAP7_75t_*} $master_name])} {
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
