# Comal-MXU constraints of one mode, against the built tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Where the settings ask for it, read the constraints again on the extracted wires, so that the
# register that the port budgets name stands nearest the mean arrival of the extracted tree at both
# corners, as sign-off picks it at each. Read on the unextracted tree, the speed grade's views named
# a register 4.2 ps ahead of the mean at the fast corner, and read with them the fill port's hold
# showed -0.22 ps, where sign-off found no miss.
if {[info exists views_constraints_on_extraction] && $views_constraints_on_extraction} {
  extract_for_timing [file rootname $::env(LAYOUT_CONSTRAINTS)]
  read_constraints $::env(LAYOUT_SDC)
}

# port budgets refer to the register nearest the mean arrival, by name
set constraints_file $::env(LAYOUT_CONSTRAINTS)
write_sdc $constraints_file

# Drop the library name from the input drivers, since it names the slow corner's library and a
# session with the typical or fast views alone could not read the file.
set handle [open $constraints_file r]
set text [read $handle]
close $handle
set lines {}
set drivers 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr drivers [regsub { -library \S+} $line "" line]
  }
  lappend lines $line
}
set handle [open $constraints_file w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "constraints: wrote $constraints_file, $drivers input drivers without their library"
