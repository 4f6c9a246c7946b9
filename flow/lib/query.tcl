# Design queries

# Instance name as written in the netlist, without the escapes of the database
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Instances whose names match a glob pattern
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Exactly one instance of a master by pattern
proc single_instance {pattern master_name} {
  set found {}
  foreach inst [instances_matching $pattern] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pattern $pattern matches [llength $found] instances of $master_name, not one"
  }
  return [lindex $found 0]
}

# Round down or up to a grid in microns
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Flip-flops by master name
proc is_flop {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[string match {DFF*} $master_name] || [string match {SDF*} $master_name]}]
}

# Clock gates by master name
proc is_clock_gate {inst} {
  return [string match {ICG*} [[$inst getMaster] getName]]
}

# Pin of an instance by name
proc instance_pin {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  return $iterm
}

# The output pin that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that a clock pin traces back to, through gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[instance_pin $inst CLK] getNet]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Register that drives a data net, through buffers and inverters
proc source_register {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Centre of an instance in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Read the first shape of every pin of a LEF view, by pin name, with the view's size under SIZE
proc read_lef_pins {lef_file} {
  set pins [dict create]
  set pin_name ""
  set handle [open $lef_file r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set pins SIZE [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin_name $name
      set pin_layer ""
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {![dict exists $pins $pin_name]} {
        dict set pins $pin_name [list $pin_layer $x0 $y0 $x1 $y1]
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin_name} {
      set pin_name ""
    }
  }
  close $handle
  if {![dict exists $pins SIZE]} {
    error "read_lef_pins: $lef_file gives no size"
  }
  return $pins
}
