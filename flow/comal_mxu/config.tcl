# Comal-MXU layout settings

# platform files, read in place
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t

# corner views: LVT by default, SLVT for repair
# The SRAMs have one typical view, which serves every corner.
foreach {corner process} {slow SS fast FF typical TT} {
  set ${corner}_libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  lappend ${corner}_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# cells that repair must not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DLL* DHL* ICG* SDFL*}

# supply layers that the platform leaves without resistance
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# routing layers, within the specification's top layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

## floorplan

# outline fixed at RTL freeze from the synthesized area of commit ce3a578
# (6,366.5 um2 of cells and 3,932.5 um2 of macros at 54% of the core, die 1.5:1)
set utilization 0.54
set aspect_ratio 1.5
set die_size {174.528 116.370}
set core_margin 2.16

# macros
set macro_halo 2.0
set feed_channel 12.0
set sum_channel 12.0
set tap_limit 30.0
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_L

# feeder banks in two columns, pins facing the channel between them
set feed_master fakeram_256x64
set feed_banks {
  outer_top    {u_feed.g_pair\[0\].u_b_bank.*}
  outer_bottom {u_feed.g_pair\[0\].u_a_bank.*}
  inner_top    {u_feed.g_pair\[1\].u_b_bank.*}
  inner_bottom {u_feed.g_pair\[1\].u_a_bank.*}
}

# second-level sum SRAMs, one pair in each east corner, pins facing west
set sum_master fakeregfile_128x64
set sum_banks {
  north_west {g_rmw\[0\].u_rmw.u_low.*}
  north_east {g_rmw\[0\].u_rmw.u_high.*}
  south_west {g_rmw\[1\].u_rmw.u_low.*}
  south_east {g_rmw\[1\].u_rmw.u_high.*}
}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins by edge: the first pattern that matches a port decides
set pin_edges {
  left   {fill_*}
  right  {res_*}
  top    {scan_*}
  bottom {clk rst_n hclk hresetn h*}
}
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
set clock_pin clk

# A rebuild puts every signal pin where the level's committed view has it, so that the pins that chip
# integration has taken from a released view stay where they are. The rules above placed them first.
set pin_reference_lef [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  views comal_mxu.lef]

## power grid

# M8 straps take their place between the M6 pairs in the grid script
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m8 {width 1.6}
set strap_m9 {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Eight rows of cuts at 0.078 um leave a 0.6 um pad on M6, under its 0.64 um limit
set stack_rows_m5_m8 8

## scan
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set scan_chain_clocks {clk 15 hclk 1}
set scan_flop_pins {SI SE}
set scan_enable_fanout 24
set scan_enable_cells {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

## placement
set place_density 0.62
set tie_pins {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set clock_gate_pattern {g_gate\[*\].u_gate*}
set clock_gate_count 13

## clock tree
set port_buffer BUFx4_ASAP7_75t_L
set core_clock_name clk
set fabric_clock_name hclk
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set repair_only_cells {*_ASAP7_75t_SL}
set subtree_max_skew 30
set trunk_max_skew 30
set macro_branch_distance 1.0
set core_skew_limit 80

# Sign-off holds registers on port paths within 30 ps of the mean arrival on this kit.
set port_register_offset_limit 30

## repair after the tree and after global routing
set setup_margin 0

# Hold is repaired 10 ps past the check, for the extracted wires and couplings that sign-off reads.
set hold_margin 10
set slvt_share_limit 0.35

# The ECO times extracted wires, which sign-off read within 0.5 ps at the last release, so it repairs
# hold misses to a small margin and leaves the ends that pass alone.
set eco_hold_margin 2

## routing
set route_layer_adjustments {M2-M7 0.25}
set extraction_rules $platform_dir/rcx_patterns.rules

# Fill in both flavours: a filler has to match the threshold implant of the cells beside it.
set filler_cells {}
foreach flavour {L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}

## hand-off views
set layer_technology $platform_dir/KLayout/asap7.lyt
set cell_layouts [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# The kit ships no layout for either SRAM, so the GDS places them by name and defines no structure for them.
set cells_without_layout {fake.*}
