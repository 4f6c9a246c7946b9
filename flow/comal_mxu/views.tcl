# Comal-MXU timing views of one corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set final_dir $::env(FINAL_DIR)
set corner $::env(LAYOUT_CORNERS)

# parasitics of the routed wires
if {[timing_as_signoff]} {
  extract_as_signoff $final_dir/${level}_$corner.spef
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $final_dir/${level}_$corner.spef
}

# Time the model with the extracted wires where the settings ask for it. Release 1.0's views were
# written without them and stay as released, since a chip has integrated them.
if {[info exists views_read_parasitics] && $views_read_parasitics} {
  read_spef $final_dir/${level}_$corner.spef
}

# timing model of the block
write_timing_model -corner $corner -library_name ${level}_$corner $final_dir/${level}_$corner.lib
puts "views: wrote the $corner parasitics and Liberty view"
