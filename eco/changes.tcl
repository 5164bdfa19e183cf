# instances of a block as {name {master kind x y orient}}; fill, taps and decaps have no signal pin and are left out
proc eco_instances {block} {
  set clocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set clocked [[$iterm getInst] getName] 1
      }
    }
  }
  set instances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[dict exists $clocked $name]} {
      set kind clock
    } else {
      set kind cell
    }
    lassign [$inst getLocation] x y
    dict set instances $name [list [$master getName] $kind $x $y [$inst getOrient]]
  }
  return $instances
}

# family and threshold voltage of an ASAP7 cell name, such as {NAND2x1 L}
proc eco_cell_vt {master} {
  if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> family vt]} {
    return [list $family $vt]
  }
  return [list $master {}]
}

# changes from one database to another, by kind; each instance is counted once, under its first kind of
# inserted, removed, resized, vt_swapped and moved
proc eco_changes {before after} {
  set changes [dict create inserted {} removed {} resized {} vt_swapped {} moved {} fixed {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes inserted $name
      if {[lindex $now 1] ne "cell"} {
        dict lappend changes fixed "$name ([lindex $now 1], added)"
      }
      continue
    }
    set was [dict get $before $name]
    lassign [eco_cell_vt [lindex $was 0]] old_family old_vt
    lassign [eco_cell_vt [lindex $now 0]] new_family new_vt
    if {$old_family ne $new_family} {
      dict lappend changes resized $name
    } elseif {$old_vt ne $new_vt} {
      dict lappend changes vt_swapped $name
    } elseif {[lrange $was 2 4] ne [lrange $now 2 4]} {
      dict lappend changes moved $name
    } else {
      continue
    }
    if {[lindex $was 1] ne "cell"} {
      dict lappend changes fixed "$name ([lindex $was 1], [lindex $was 0] to [lindex $now 0])"
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
      if {[lindex $was 1] ne "cell"} {
        dict lappend changes fixed "$name ([lindex $was 1], removed)"
      }
    }
  }
  return $changes
}

proc eco_read_block {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}
