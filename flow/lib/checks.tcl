# Strict layout checks

# Run a script and return what it printed
proc capture_output {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} result options]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    return -options $options $result
  }
  return $text
}

# Stop the stage on faults
proc fail_on_faults {what faults} {
  if {[llength $faults] == 0} {
    puts "check $what: clean"
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  error "check $what: [llength $faults] faults"
}

# Read constraints, into a mode of their own if one is named; any warning counts as a fault
# but the notes on a mode's scenes, which the session sets up after reading.
proc read_constraints {sdc_file {mode ""}} {
  if {$mode eq ""} {
    set text [capture_output [list read_sdc $sdc_file]]
  } else {
    set text [capture_output [list read_sdc -mode $mode $sdc_file]]
  }
  set faults {}
  foreach line [split $text \n] {
    if {$mode ne "" && [regexp {STA-(1556|3373)} $line]} {
      continue
    }
    if {[regexp -nocase {warning|error|not found} $line]} {
      lappend faults [string trim $line]
    }
  }
  fail_on_faults "constraints of [file tail $sdc_file]" $faults
}

# Unconstrained endpoints, unclocked registers, loops and the rest
proc check_constraints {} {
  set text [capture_output {check_setup -verbose}]
  set faults {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend faults [string trim $line]
    }
  }
  fail_on_faults "timing setup" $faults
}

# Macros fixed, inside the core, on the grid and apart by their halo
proc check_macros {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set halo_dbu [expr {round($halo * $dbu)}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
  }

  # check each pair once
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$gap_x < $halo_dbu && $gap_y < $halo_dbu} {
        lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than the halo"
      }
    }
  }
  fail_on_faults "macros" $faults
}

# No standard cell inside a macro halo
proc check_halos {halo} {
  set block [ord::get_db_block]
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                          [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
  }
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend faults "[$inst getName] lies in the halo of $macro"
      }
    }
  }
  fail_on_faults "macro halos" $faults
}

# Every supply pin on a net, and each supply net one connected grid
proc check_supplies {nets floorplanning} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net $nets {
    set options [list -net $net]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    if {[catch {capture_output [list check_power_grid {*}$options]} message]} {
      lappend faults "$net: $message"
    }
  }
  fail_on_faults "supplies" $faults
}

# Legal placement of every cell
proc check_legal_placement {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    }
  }
  if {[catch {capture_output {check_placement -verbose}} message]} {
    lappend faults $message
  }
  fail_on_faults "placement" $faults
}

# A tap within reach of every site along its own row
proc check_taps {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps_by_row $y [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    }
  }
  set faults {}
  set worst 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x >= $x0 && $x <= $x1} {
          lappend taps $x
        }
      }
    }
    if {[llength $taps] == 0} {
      lappend faults "row [$row getName] from $x0 to $x1 um has no tap"
      continue
    }
    set taps [lsort -real $taps]
    set reach [expr {max([lindex $taps 0] - $x0, $x1 - [lindex $taps end])}]
    for {set i 1} {$i < [llength $taps]} {incr i} {
      set reach [expr {max($reach, ([lindex $taps $i] - [lindex $taps [expr {$i - 1}]]) / 2.0)}]
    }
    set worst [expr {max($worst, $reach)}]
    if {$reach > $limit} {
      lappend faults [format "row %s reaches %.1f um from a tap" [$row getName] $reach]
    }
  }
  puts [format "taps: farthest site %.1f um from a tap in its row" $worst]
  fail_on_faults "taps" $faults
}
