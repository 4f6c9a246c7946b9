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
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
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

# Take the wiring off the touched nets
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "metal route: took the wiring off $rewired touched nets"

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
if {$spacing_rule ne "NULL"} {
  dict for {name net} $touched {
    $net setNonDefaultRule $spacing_rule
  }
  puts "metal route: touched nets routed under rule [$spacing_rule getName]"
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

# detailed route of the touched nets
set detail_start [clock seconds]
lassign [split $change_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results_dir/metal_route_drc.rpt -skip_antennas -verbose 1
puts "metal route: detailed route took [expr {[clock seconds] - $detail_start}] s"

# the router's own check, and opens by metal
set check_file $results_dir/metal_route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
if {![file exists $check_file]} {
  error "metal route: the router's check wrote no report"
}
set markers [report_entries $check_file]
set wiring_faults [wiring_faults]
puts "metal route: $markers markers of the router's check, $wiring_faults wiring faults"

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
