# Comal-MXU routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_start [clock seconds]

# global route, reduced capacity on each layer
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_file $results_dir/route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
puts "routing: global route took [expr {[clock seconds] - $stage_start}] s"

# Stop on overflow. The router writes the report only where demand passes the adjusted capacity, one
# entry for each such gcell, and detailed routing is not worth starting then. A level's settings may
# let a few such gcells pass to detailed routing, whose check still stops on any fault.
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
set overflows [report_entries $congestion_file]
if {$overflows > $overflow_limit} {
  write_db $results_dir/route_overflow.odb
  error "routing: global route overflows in $overflows gcells, see $congestion_file"
}
puts "routing: global route with $overflows gcells over capacity"

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# limits, setup at the slow corner and hold at the fast corner, then legal places for the new cells
set repair_start [clock seconds]
global_route -start_incremental
repair_design
set hold_buffers_before [hold_buffer_count]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[hold_buffer_count] - $hold_buffers_before}]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_legal_placement
set overflows [report_entries $congestion_file]
if {$overflows > $overflow_limit} {
  write_db $results_dir/route_overflow.odb
  error "routing: global route overflows in $overflows gcells after repair, see $congestion_file"
}
puts "routing: repair at global route took [expr {[clock seconds] - $repair_start}] s, $hold_buffers hold buffers,\
  [hold_buffer_count] in all"
check_slvt_share routing $slvt_share_limit
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Write every endpoint's hold slack at the fast corner on the global routes, which the ECO stage's
# listing on the extracted wires is compared with.
report_checks -path_delay min -scenes fast -format end -group_path_count 100000 -endpoint_path_count 1 \
  -digits 2 > $results_dir/route_hold_endpoints.rpt

# detailed route
set detail_start [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results_dir/route_drc.rpt -skip_antennas -verbose 1
puts "routing: detailed route took [expr {[clock seconds] - $detail_start}] s"

# fill the rows and tie the fillers to the supplies
filler_placement $filler_cells
global_connect
check_legal_placement
check_supplies {VDD VSS} 0

# the router's own check on the filled design, and opens by metal
set check_file $results_dir/route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
if {![file exists $check_file]} {
  error "routing: the router's check wrote no report"
}
set markers [report_entries $check_file]
set wiring_faults [wiring_faults]
puts "routing: $markers markers of the router's check, $wiring_faults wiring faults"

# routed database, kept for inspection even with faults
write_db $results_dir/route.odb
write_def $results_dir/route.def
if {$markers > 0 || $wiring_faults > 0} {
  file rename -force $results_dir/route.odb $results_dir/route_faulty.odb
  error "routing: $markers markers, $wiring_faults wiring faults"
}
puts "routing: done in [expr {[clock seconds] - $stage_start}] s"
