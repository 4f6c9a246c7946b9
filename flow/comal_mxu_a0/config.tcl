# Comal-MXU base revision settings

# the speed grade's settings, then what the base revision adds
source [file join [file dirname [file dirname [file normalize [info script]]]] comal_mxu_1100 config.tcl]

## spare cells

# Spare cells are added after global placement, for changes that a later revision makes in metal
# alone. Each cluster holds the kinds that a change in control logic takes, in LVT at x1 to x2, with
# its inputs tied low and its gates kept from repair.
set spare_prefix spare_
set spare_gates {
  AO22x1_ASAP7_75t_L  2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  INVx1_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   2
  XOR2x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 16

# A grid of clusters about 25 um apart leaves every register within about 18 um of one. Each grid
# cluster holds one flop on the core clock's ungated branch.
set spare_grid_pitch 25.0
set spare_grid_flops 1

# Each cluster is laid out two rows high and about 4 um wide around its anchor, and keeps 3 um
# from every macro halo.
set spare_cluster_width 4.0
set spare_cluster_height 0.54
set spare_margin 3.0

# Control clusters stand at the centroid of the registers that they serve: the register file's
# queue entries, read data and write side on the fabric clock, the sequencer's head, segments and
# slots, the drain's slot logic and its rounding stage, and each sum unit's control. The fabric
# clock's spares are about three times the six flops that a per-tile mode bit takes there.
set spare_control_clusters {
  regs_queue   {u_regs.queue_entries*}                                   hclk 6
  regs_read    {u_regs.hrdata*}                                          hclk 6
  regs_write   {u_regs.desc_pending* u_regs.write_count* u_regs.hresp*}  hclk 6
  seq_head     {u_seq.head_*}                                            clk  4
  seq_segments {u_seq.fill_* u_seq.compute_*}                            clk  4
  seq_slots    {u_seq.slot_* u_seq.next_slot*}                           clk  4
  drain_slot   {u_drain.serve_slot* u_drain.slot_release* u_drain.release_slot*} clk 4
  drain_round  {u_drain.u_convert.normal_guard*}                         clk  2
  rmw0_control {{g_rmw\[0\].u_rmw.pick_*} {g_rmw\[0\].u_rmw.add_valid*}} clk 2
  rmw1_control {{g_rmw\[1\].u_rmw.pick_*} {g_rmw\[1\].u_rmw.add_valid*}} clk 2
}

## repair

# The sign-off goal holds 6 ps of hold at the fast corner in both modes, the margin that a chip's
# flat timing needs inside the block. Global routing repairs hold 4 ps past it: on the first layout
# extracted as sign-off extracts it, 99% of the endpoints within 20 ps of hold at global routing lost
# at most 3.6 ps of hold slack on the extracted wires.
set hold_margin 10

## ECO

# On the extracted wires the ECO stage repairs every end under 6.5 ps to 7 ps. It keeps a hold
# buffer unless every path through it keeps 8 ps without it, and repairs again what the removal
# leaves under 6.5 ps, since its estimate of a path read up to 3.6 ps above the extraction after it.
set eco_hold_floor 6.5
set eco_hold_margin 7
set eco_hold_removal_margin 8
