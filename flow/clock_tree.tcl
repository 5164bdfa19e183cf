# database names keep the hierarchy separator escaped
proc plain_name {object} {
  string map {\\/ /} [$object getName]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances, expected one"
  }
  return [lindex $found 0]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# the cell that drives a net, or nothing for a port
proc cell_driving {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {BUFx12*} $master] || [string match {BUFx24*} $master]}
}

# buffers of the tree below a net, in breadth-first order, stopping at clock gates
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} continue

        # dummy loads that balance the tree drive nothing
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
    && ![string match {ICG*} [$master getName]]}
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net whose driver lies nearest to a pin
proc nearest_net {nets box} {
  lassign [box_center $box] x y
  set best ""
  foreach net $nets {
    lassign [box_center [[driver_iterm $net] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# latest rising arrival at a pin in ps; the first query builds the timing graph
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
}
