# Comal-MXU check of a spliced metal-only change

source [file join [file dirname [file normalize [info script]]] metal_setup.tcl]
set database $::env(METAL_DATABASE)
set stage_start [clock seconds]

# cells in legal places and tied to the supplies
check_legal_placement
check_supplies {VDD VSS} 0

# the router's own check, opens by metal and antennas
set check_file $results_dir/metal_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
if {![file exists $check_file]} {
  error "metal check: the router's check wrote no report"
}
set markers [report_entries $check_file]
set wiring_faults [wiring_faults]
set antenna_faults [check_antennas -report_file $results_dir/metal_antennas.rpt]
puts "metal check: $markers markers of the router's check, $wiring_faults wiring faults,\
  $antenna_faults antenna faults"

# database for the ECO stage, kept for inspection even with faults
write_db $database
if {$markers > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
  file rename -force $database [file rootname $database]_faulty.odb
  error "metal check: $markers markers, $wiring_faults wiring faults, $antenna_faults antenna faults"
}
puts "metal check: done in [expr {[clock seconds] - $stage_start}] s"
