# Placement fences by unit

# Unit of every cell, as a dictionary by database name. Synthesis flattens the design, so only flops,
# clock gates and SRAM ties keep hierarchical names, which the seed patterns match. Every other cell
# takes the unit of most of its neighbours on signal nets, one ring at a time out from the named
# cells. Clock, scan and reset nets and nets of high fanout cross units, so they take no part.
proc units_by_vote {seed_patterns skipped_nets skipped_pins fanout_limit} {
  set block [ord::get_db_block]
  set units [dict create]
  set neighbours [dict create]

  # seeds by name, macros and physical cells aside
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set plain [plain_name $inst]
    set unit ""
    foreach {pattern seed_unit} $seed_patterns {
      if {[string match $pattern $plain]} {
        set unit $seed_unit
        break
      }
    }
    dict set units $name $unit
  }

  # neighbours on signal nets
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_name [string map {\\ ""} [$net getName]]
    set skip 0
    foreach pattern $skipped_nets {
      if {[string match $pattern $net_name]} {
        set skip 1
        break
      }
    }
    set members {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ni $skipped_pins} {
        set name [[$iterm getInst] getName]
        if {[dict exists $units $name]} {
          lappend members $name
        }
      }
    }
    if {$skip || [llength $members] > $fanout_limit} {
      continue
    }
    foreach name $members {
      foreach other $members {
        if {$other ne $name} {
          dict lappend neighbours $name $other
        }
      }
    }
  }

  # rings of votes until no cell changes
  set rounds 0
  while {1} {
    set decided [dict create]
    dict for {name unit} $units {
      if {$unit ne "" || ![dict exists $neighbours $name]} {
        continue
      }
      set votes [dict create]
      foreach other [dict get $neighbours $name] {
        set other_unit [dict get $units $other]
        if {$other_unit ne ""} {
          dict incr votes $other_unit
        }
      }
      if {[dict size $votes] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set decided $name $best
      }
    }
    if {[dict size $decided] == 0} {
      break
    }
    set units [dict merge $units $decided]
    incr rounds
  }
  puts "fences: units assigned in $rounds rounds of votes"
  return $units
}

# An inclusive region with a group of named cells, box in microns
proc create_fence {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      error "fences: no instance $member"
    }
    $group addInst $inst
  }
  puts [format "fences: %s at (%.1f, %.1f) to (%.1f, %.1f) um holds %d cells" $name $x0 $y0 $x1 $y1 [llength $members]]
  return $region
}

# Take the fences away again, leaving the cells where they are
proc remove_fences {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
