# Comal-MXU routing of a metal-only change

source [file join [file dirname [file normalize [info script]]] metal_setup.tcl]
set routed_def $::env(METAL_ROUTED_DEF)
set stage_start [clock seconds]

# Read the touched nets, one name a line. A metal-only change keeps the clock tree and the supplies,
# so a clock or supply net is refused.
set touched [dict create]
set faults {}
set handle [open $::env(METAL_TOUCHED_NETS) r]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "$name is no net of the design"
  } elseif {[dict exists $touched $name]} {
    lappend faults "$name is listed twice"
  } elseif {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    lappend faults "$name is a [string tolower [$net getSigType]] net, which the change must keep"
  } elseif {[llength [$net getSWires]] > 0} {
    lappend faults "$name has special wiring"
  } else {
    dict set touched $name $net
  }
}
close $handle
if {[dict size $touched] == 0 && [llength $faults] == 0} {
  lappend faults "no net is listed"
}
fail_on_faults "touched nets" $faults
puts "metal route: [dict size $touched] touched nets"

# Where the settings keep old wiring, read the route of each touched net from the pruning: whole,
# branch from an anchor on its kept wiring to its new pins, or hold its kept wiring
set keep_wiring [expr {[info exists metal_keep_wiring] && $metal_keep_wiring}]
set modes [dict create]
set anchors [dict create]
set gained_pins [dict create]
if {$keep_wiring} {
  set handle [open $::env(METAL_PLAN) r]
  foreach line [split [read $handle] \n] {
    set words [split [string trim $line] " "]
    if {[llength $words] == 0 || [lindex $words 0] eq ""} {
      continue
    }
    lassign $words name mode layer_name x1 y1 x2 y2
    if {![dict exists $touched $name] || $mode ni {whole branch hold}
        || ($mode eq "branch" && ([[ord::get_db_tech] findLayer $layer_name] eq "NULL"
                                  || ![string is integer -strict $x1] || ![string is integer -strict $y1]
                                  || ![string is integer -strict $x2] || ![string is integer -strict $y2]
                                  || [llength $words] < 8))} {
      lappend faults "unparsed plan line: $line"
      continue
    }
    dict set modes $name $mode
    if {$mode eq "branch"} {
      dict set anchors $name [lrange $words 2 6]
      dict set gained_pins $name [lrange $words 7 end]
    }
  }
  close $handle
  if {[dict size $modes] != [dict size $touched]} {
    lappend faults "the plan names [dict size $modes] of the [dict size $touched] touched nets"
  }
  fail_on_faults "route plan" $faults
  foreach mode {whole branch hold} {
    puts "metal route: [llength [lsearch -all [dict values $modes] $mode]] nets $mode"
  }
}

# Turn a net into special wiring with the same shapes, its segments and patches as rectangles and
# its vias at their origins, and take its regular wiring off
proc hold_as_special_wiring {net shape iterator} {
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set boxes 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  return $boxes
}

# Take a branching net's kept wiring off it, as a list of its rectangles and vias
proc take_branch_wiring {net shape iterator} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

# Hold a branching net's kept wiring as special wiring of the net itself, which stays a regular net.
# Its old pins have left the net in this session, and the first-layer pads of the vias on them would
# short to them, so each such via is held as its upper pad, with a blockage for its cut. Return
# those blockages.
proc hold_branch_wiring {net shapes} {
  set block [ord::get_db_block]
  set held [odb::dbSWire_create $net ROUTED]
  set cuts {}
  foreach item $shapes {
    if {[lindex $item 0] eq "rect"} {
      odb::dbSBox_create $held {*}[lrange $item 1 end] NONE
      continue
    }
    lassign $item - via x y
    if {[[$via getBottomLayer] getRoutingLevel] != 1} {
      odb::dbSBox_create $held $via $x $y NONE
      continue
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                  [expr {$y + [$box yMax]}]]
      if {$layer eq [$via getTopLayer]} {
        odb::dbSBox_create $held $layer {*}$rect NONE
      } elseif {[$layer getType] eq "CUT"} {
        lappend cuts [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  return $cuts
}

# Read the clock rule's wire shapes, each a layer, a box in database units, the rule's spacing and the net
proc read_rule_wires {file_name} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set wires {}
  set handle [open $file_name r]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set words [split [string trim $line] " "]
    lassign $words layer_name x1 y1 x2 y2 spacing net_name
    if {[llength $words] != 7 || [$tech findLayer $layer_name] eq "NULL" || [$block findNet $net_name] eq "NULL"
        || ![string is integer -strict $x1] || ![string is integer -strict $y1] || ![string is integer -strict $x2]
        || ![string is integer -strict $y2] || ![string is integer -strict $spacing]} {
      close $handle
      error "metal route: unparsed rule wire: $line"
    }
    lappend wires [list $layer_name $x1 $y1 $x2 $y2 $spacing]
  }
  close $handle
  return $wires
}

# Block the change's layers around each clock rule wire by the rule's spacing less the layer's. The
# router keeps at least the layer's spacing from a blockage, and so the rule's from the wire. On M4 and
# M5 it keeps the spacing of wide metal from the blockage, which keeps new wires twice the rule's
# spacing away there. It also counts each held wire that stands within that spacing of a blockage,
# the clock wire itself included, as a violation left at the end of the route; those go with the
# blockages before the check.
proc block_rule_wires {wires} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach wire $wires {
    lassign $wire layer_name x1 y1 x2 y2 spacing
    set layer [$tech findLayer $layer_name]
    set margin [expr {$spacing - [$layer getSpacing]}]
    lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return $obstructions
}

# Take a net's kept wiring and its old pins off, in this session alone, and give it an anchor pin on
# that wiring, which the pruning chose near its new pins. The router then draws only the branch from
# the new pins to the anchor.
proc start_branch {net pins anchor shape iterator} {
  set block [ord::get_db_block]
  set name [$net getName]

  # find the new pins
  set new_iterms {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "metal route: $pin is no pin of net $name"
    }
    lappend new_iterms $iterm
  }
  set shapes [take_branch_wiring $net $shape $iterator]

  # take the old pins off
  set old_iterms {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_iterms} {
      lappend old_iterms $iterm
    }
  }
  set old_bterms [$net getBTerms]
  foreach iterm $old_iterms {
    $iterm disconnect
  }
  foreach bterm $old_bterms {
    $bterm disconnect
  }

  # add the anchor pin
  lassign $anchor layer_name x1 y1 x2 y2
  set anchor_term [odb::dbBTerm_create $net metal_branch_anchor_[llength [$block getBTerms]]]
  $anchor_term setIoType INPUT
  set anchor_pin [odb::dbBPin_create $anchor_term]
  odb::dbBox_create $anchor_pin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $anchor_pin setPlacementStatus FIRM
  set dbu [$block getDbUnitsPerMicron]
  puts [format "metal route: %s branches from %s (%.3f %.3f) to %d new pins" $name $layer_name \
    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] [llength $new_iterms]]
  return [dict create net $net old_iterms $old_iterms old_bterms $old_bterms anchor $anchor_term shapes $shapes]
}

# Give a branching net back its old pins, and take off its anchor and held wiring
proc finish_branch {branch} {
  set net [dict get $branch net]
  odb::dbBTerm_destroy [dict get $branch anchor]
  foreach obstruction [dict get $branch cut_blockages] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach iterm [dict get $branch old_iterms] {
    $iterm connect $net
  }
  foreach bterm [dict get $branch old_bterms] {
    $bterm connect $net
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Tell whether a net's wiring of this session comes within a distance of a box on a layer
proc new_wiring_near {net_name layer_name box distance} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set boxes {}
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
            [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach item $boxes {
      lassign $item layer bx1 by1 bx2 by2
      if {$layer eq $layer_name && $bx1 <= $x2 + $distance && $x1 <= $bx2 + $distance &&
          $by1 <= $y2 + $distance && $y1 <= $by2 + $distance} {
        return 1
      }
    }
  }
  return 0
}

# Count the markers of the router's check that are not the scratch session's own. A branching net's
# held wiring meets its old pins, which this session took off the net, so shorts and small areas show
# there. A marker counts as such only if its sources are that net and its old pins, or, with the net
# alone, if it lies on one of those pins. A marker between nets alone, with no wiring of this session
# within 0.1 um, lies between held wires as the base layout has them, where the held vias' shapes
# read differently as special wiring. The check of the spliced layout reads those places again.
proc real_markers {file_name branches} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set old_pins [dict create]
  dict for {name branch} $branches {
    set pins [dict create]
    foreach iterm [dict get $branch old_iterms] {
      set box [$iterm getBBox]
      dict set pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [dict get $branch old_bterms] {
      set box [$bterm getBBox]
      dict set pins [string map {\\ {}} [$bterm getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set old_pins [string map {\\ {}} $name] $pins
  }

  set handle [open $file_name r]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line - kind]} {
      lappend markers [list $kind {} {} {}]
    } elseif {[regexp {^srcs: (.*)$} $line - sources] && [llength $markers] > 0} {
      lset markers end 1 [split $sources " "]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 - x1 y1 x2 y2 layer] && [llength $markers] > 0} {
      lset markers end 2 [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lset markers end 3 $layer
    } else {
      error "metal route: unparsed line of $file_name: $line"
    }
  }

  set own 0
  set held 0
  set real 0
  foreach marker $markers {
    lassign $marker kind sources box layer
    set nets {}
    set pins {}
    set others 0
    foreach source $sources {
      set source [string map {\\ {}} $source]
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      } elseif {[regexp {^(iterm|bterm):(.*)$} $source - - pin]} {
        lappend pins $pin
      } else {
        incr others
      }
    }
    set artefact 0
    if {[llength $nets] == 1 && $others == 0 && [dict exists $old_pins [lindex $nets 0]] && [llength $box] == 4} {
      set net_pins [dict get $old_pins [lindex $nets 0]]
      set artefact 1
      foreach pin $pins {
        if {![dict exists $net_pins $pin]} {
          set artefact 0
        }
      }
      if {[llength $pins] == 0} {
        set artefact 0
        dict for {pin pin_box} $net_pins {
          lassign $box x1 y1 x2 y2
          lassign $pin_box px1 py1 px2 py2
          if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
            set artefact 1
          }
        }
      }
    }
    set between_held 0
    if {!$artefact && [llength $nets] >= 2 && [llength $pins] == 0 && $others == 0 && [llength $box] == 4} {
      set between_held 1
      foreach net_name $nets {
        if {[new_wiring_near $net_name $layer $box [expr {round(0.1 * $dbu)}]]} {
          set between_held 0
        }
      }
    }
    if {$artefact} {
      incr own
    } elseif {$between_held} {
      incr held
      puts "  between held wires, $kind: [join $sources " "] at $box on $layer"
    } else {
      incr real
      puts "  $kind: [join $sources " "] at $box"
    }
  }
  puts "metal route: $own markers between a branching net's held wiring and its own old pins, $held between held\
    wires, $real others"
  return $real
}

# Hold every other net, clock nets and unrouted nets too. The detailed router takes special wiring as
# fixed obstacles, and the global router skips special nets, so only the touched nets are routed and
# no other wire moves.
set hold_start [clock seconds]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set unrouted 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $touched $name]
                           && !($keep_wiring && [dict get $modes $name] eq "hold"))} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
  incr boxes [hold_as_special_wiring $net $shape $iterator]
  incr held
}
puts "metal route: held $held nets as $boxes special shapes, $unrouted of them without wiring,\
  in [expr {[clock seconds] - $hold_start}] s"

# Take the wiring off the touched nets that are routed whole
set rewired 0
dict for {name net} $touched {
  if {$keep_wiring && [dict get $modes $name] ne "whole"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "metal route: took the wiring off $rewired touched nets"

if {$keep_wiring} {
  # Take each branching net's kept wiring and old pins off, and give it an anchor on that wiring, so
  # that the router draws the branch alone
  set branches [dict create]
  dict for {name net} $touched {
    if {[dict get $modes $name] eq "branch"} {
      dict set branches $name [start_branch $net [dict get $gained_pins $name] [dict get $anchors $name] \
                                 $shape $iterator]
    }
  }

  # Keep the change's layers clear of each clock wire of a non-default rule, out to the rule's spacing
  set obstructions [block_rule_wires [read_rule_wires $::env(METAL_RULE_WIRES)]]
  puts "metal route: blocked the change's layers around [llength $obstructions] clock rule wire shapes"
}

# Route the touched nets under the block's non-default rule of the widest spacing, among those that
# keep the layers' own widths. The router drops the rule of a special net, so a touched wire could
# otherwise pass a held clock wire at the default spacing. The touched nets give the rule up before
# the layout is written, and the splice takes its name off their wiring.
set spacing_rule NULL
set widest 0
foreach rule [$block getNonDefaultRules] {
  set spacing 0
  foreach layer_rule [$rule getLayerRules] {
    if {[$layer_rule getWidth] != [[$layer_rule getLayer] getWidth]} {
      set spacing 0
      break
    }
    incr spacing [$layer_rule getSpacing]
  }
  if {$spacing > $widest} {
    set spacing_rule $rule
    set widest $spacing
  }
}
if {$spacing_rule ne "NULL" && !$keep_wiring} {
  dict for {name net} $touched {
    $net setNonDefaultRule $spacing_rule
  }
  puts "metal route: touched nets routed under rule [$spacing_rule getName]"
} elseif {$keep_wiring} {
  puts "metal route: touched nets routed at the default rule"
}

# Take the level's signal layers, unless its settings narrow them for the change, so that the masks of
# the upper layers stay as they are.
set change_layers [expr {[info exists metal_change_layers] ? $metal_change_layers : $signal_layers}]
puts "metal route: signal layers $change_layers"

# global route of the touched nets, reduced capacity on each layer as in routing
set_routing_layers -signal $change_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_file $results_dir/metal_route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
puts "metal route: global route with [report_entries $congestion_file] gcells over capacity"

# Hold the branching nets' kept wiring only now, since global routing passes over a net with special
# wiring and would leave its branch without guides
if {$keep_wiring} {
  dict for {name branch} $branches {
    dict set branches $name cut_blockages [hold_branch_wiring [dict get $branch net] [dict get $branch shapes]]
  }
}

# detailed route of the touched nets
set detail_start [clock seconds]
lassign [split $change_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results_dir/metal_route_drc.rpt -skip_antennas -verbose 1
puts "metal route: detailed route took [expr {[clock seconds] - $detail_start}] s"

# the router's own check, and opens by metal
if {$keep_wiring} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
set check_file $results_dir/metal_route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
if {![file exists $check_file]} {
  error "metal route: the router's check wrote no report"
}
set markers [report_entries $check_file]
if {$keep_wiring} {
  set markers [real_markers $check_file $branches]
}
set wiring_faults [wiring_faults]
puts "metal route: $markers markers of the router's check, $wiring_faults wiring faults"

# Give the branching nets their old pins back, and write the branches alone as their regular wiring
if {$keep_wiring} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {name branch} $branches {
    finish_branch $branch
    set wire [[dict get $branch net] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts [format "metal route: %s: branch of %.3f um" $name [expr {double($length) / $dbu}]]
  }
}

# Write the scratch layout, whose regular nets are the touched ones; kept for inspection even with faults
dict for {name net} $touched {
  $net setNonDefaultRule NULL
}
write_def $routed_def
if {$markers > 0 || $wiring_faults > 0} {
  file rename -force $routed_def [file rootname $routed_def]_faulty.def
  error "metal route: $markers markers of the router's check, see $check_file, $wiring_faults wiring faults"
}
puts "metal route: done in [expr {[clock seconds] - $stage_start}] s"
