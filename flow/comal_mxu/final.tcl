# Comal-MXU hand-off layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The DEF and the database come before any extraction, which would drop the router's patches.
write_def $final_dir/$level.def

# netlist with every cell, fillers and taps too
write_verilog $final_dir/$level.v

# abstract for the level above
write_abstract_lef -bloat_occupied_layers $final_dir/$level.lef

# database for the views of each corner and mode
write_db $final_dir/final.odb
puts "final: wrote [join [lmap suffix {.def .v .lef} {file join $final_dir $level$suffix}] {, }]"
