# Comal-MXU synthesis

# arguments
lassign $argv top sdc_file out_dir
set sources [lrange $argv 3 end]
if {$top eq "" || $sdc_file eq "" || $out_dir eq "" || ![llength $sources]} {
  puts stderr "usage: gatesyn tools/synth.tcl TOP SDC OUT_DIR RTL_FILES.."
  exit 1
}
file mkdir $out_dir
puts "synth: $top from [llength $sources] files into $out_dir"

# defines of the level's design file
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend define_options -define $name
    puts "synth: define $name"
  }
}

# slow corner, LVT cells
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
  $library_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $library_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $library_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $library_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# SRAM macros of the design file, after the cells that set the units
set macro_libraries {}
foreach macro $::env(SYNTH_MACROS) {
  lappend macro_libraries $library_dir/$macro.lib
}
read_liberty $macro_libraries

# barred cells
# The fractional drives are barred as in the layout platform. Flops are held to DFFHQNx1 and x2, because their scan
# twin SDFHx1 replaces them after the floorplan. Clock gates come only from the RTL's wrapper.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# repeatable runs
set_thread_count 8

# registers as written
# Registers keep their names, polarity and count, so equivalence and the gate-level checks follow the RTL's
# registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$define_options -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: keeping [llength $clock_gates] clock gates"
if {![llength $clock_gates]} {
  puts stderr "synth: no clock gate cell found in the RTL"
  exit 1
}
set_dont_touch $clock_gates

# build with margin
# Synthesis builds with 5% more late derate than sign-off, for the scan flops and wires that layout adds. The
# reports below go back to the constraints' own derate.
set_timing_derate -late 1.10 -cell_delay
file delete -force $out_dir/stages
puts "synth: building"
synthesize -stages $out_dir/stages
set_timing_derate -late 1.05 -cell_delay

# reports
report_results > $out_dir/${top}_results.txt
report_cell_usage -flat > $out_dir/${top}_cells.txt
report_design_area > $out_dir/${top}_area.txt
report_checks -path_count 8 > $out_dir/${top}_timing.txt
report_estimate -path_count 4 > $out_dir/${top}_estimate.txt
write_register_record -flat $out_dir/${top}_registers.tsv

# netlist
write_netlist -flat $out_dir/${top}.v
puts "synth: wrote $out_dir/${top}.v"
report_results
