# Hold violation planted in a copy of the routed block

source [file join [file dirname [file normalize [info script]]] .. .. flow comal_mxu setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set path_count 10

# closest hold paths at the fast corner, on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
set paths [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
puts "plant: hold slack [format %.1f [sta::worst_slack -min]] ps before"

# hold buffers on those paths, and the pins at their ends
set hold_buffers {}
set endpoints {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set inst_name [file dirname $pin_name]
    if {[regexp {^hold[0-9]+$} $inst_name] && [lsearch -exact $hold_buffers $inst_name] < 0} {
      lappend hold_buffers $inst_name
    }
  }
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
if {[llength $hold_buffers] == 0} {
  error "plant: the $path_count closest hold paths hold no hold buffer"
}
puts "plant: taking out [llength $hold_buffers] hold buffers: [join $hold_buffers { }]"

# Take the buffers out and route the merged nets again, as a patch on the routed block would
global_route -start_incremental
remove_buffers [get_cells $hold_buffers]
foreach endpoint $endpoints {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $endpoint]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -skip_antennas -verbose 0
puts "plant: [wiring_faults] wiring faults"

# The plant must leave a hold violation
extract_parasitics -ext_model_file $extraction_rules -for_timing
set slack [sta::worst_slack -min]
puts "plant: hold slack [format %.1f $slack] ps after"
if {$slack >= 0} {
  error "plant: no hold violation planted"
}
write_db $::env(PLANTED_DATABASE)
