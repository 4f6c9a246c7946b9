# Parasitics of the routed wires

# Ask whether the level's settings want the wires timed as sign-off reads them
proc timing_as_signoff {} {
  return [expr {[info exists ::timing_as_signoff] && $::timing_as_signoff}]
}

# Extract the session's routed wires into a SPEF file with OpenROAD's own extractor, which sign-off
# uses. The router's extraction reads about 12% more wire capacitance from the same rules, which
# put the speed grade's worst setup path 10 ps below sign-off's. The extractor reads a DEF of the
# session with each cut layer's resistance as the session has it.
proc extract_as_signoff {spef} {
  global tech_lef cell_lefs macro_lefs extraction_rules
  set stem [file rootname $spef]_extraction
  file delete $spef
  write_def $stem.def

  # cut resistances of the session
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }

  # script of the extractor
  set lines {}
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend lines [list read_lef $lef]
  }
  lappend lines [list read_def $stem.def]
  lappend lines [list foreach {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  lappend lines [list extract_parasitics -ext_model_file $extraction_rules]
  lappend lines [list write_spef $spef]
  set handle [open $stem.tcl w]
  puts $handle [join $lines \n]
  close $handle

  # run it in a session of its own
  set start [clock seconds]
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $stem.tcl >& $stem.log} message]} {
    error "parasitics: the extractor failed ($message), see $stem.log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "parasitics: the extractor wrote no $spef, see $stem.log"
  }
  file delete $stem.def
  puts "parasitics: extracted [file tail $spef] as sign-off does in [expr {[clock seconds] - $start}] s"
}

# Extract the routed wires for the timer, with files named from a stem where sign-off's extractor
# runs
proc extract_for_timing {stem} {
  if {[timing_as_signoff]} {
    extract_as_signoff $stem.spef
    set text [capture_output [list read_spef $stem.spef]]
    if {[regexp -nocase {warning|error} $text]} {
      error "parasitics: $stem.spef does not fit the layout"
    }
  } else {
    extract_parasitics -ext_model_file $::extraction_rules -for_timing
  }
}
