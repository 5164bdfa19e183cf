set project $::env(PROJECT_ROOT)
set flow_dir $::env(FLOW_DIR)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$project/flow/settings.tcl"}]
source $settings

# the specification's floorplan and scan targets
set target_die {161.568 125.28}
set target_utilization 0.52
set target_aspect_ratio 1.3
set target_top_layer M7
set target_chains 16
set target_channel 40.0
set target_sides {
  gb_* west
  cw_* east
  dec_* east
  s_axi_* north
  axi_clk_out north
  trn_* north
  clk south
  rst_n south
  axi_rst_n south
  scan_* south
}

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# settings
set die_setting [list [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]]
verdict [expr {abs([lindex $die_setting 0] - [lindex $target_die 0]) < 0.001 &&
  abs([lindex $die_setting 1] - [lindex $target_die 1]) < 0.001}] \
  "outline setting [join $die_setting { x }] um, target [join $target_die { x }] um"
verdict [expr {$utilization == $target_utilization}] "utilization setting $utilization, target $target_utilization"
verdict [expr {$utilization_tolerance > 0 && $utilization_tolerance <= 0.02}] \
  "utilization tolerance $utilization_tolerance, at most 0.02"
verdict [expr {$aspect_ratio == $target_aspect_ratio}] "aspect ratio setting $aspect_ratio, target $target_aspect_ratio"
verdict [expr {[lindex $routing_layers 0] in {M1 M2} && [lindex $routing_layers 1] eq $target_top_layer}] \
  "routing layers setting $routing_layers, within M1 to $target_top_layer"
verdict [expr {$scan_chains == $target_chains}] "scan chains setting $scan_chains, target $target_chains"
verdict [expr {abs($deskew_channel - $target_channel) <= 5}] "deskew channel setting $deskew_channel um, about $target_channel"
verdict [expr {$macro_halo > 0 && $pin_edge_keepout > $macro_halo}] \
  "macro halo $macro_halo um, pin edge keep-out $pin_edge_keepout um"
set sides_ok 1
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    set expected ""
    foreach {prefix target_side} $target_sides {
      if {[string match $prefix $pattern]} {
        set expected $target_side
        break
      }
    }
    if {$expected ne $side} {
      puts "      $pattern is set on the $side side, the specification puts it $expected"
      set sides_ok 0
    }
  }
}
foreach {prefix target_side} $target_sides {
  set named 0
  foreach pattern [concat {*}[dict values $pin_sides]] {
    if {[string match $prefix $pattern]} {
      set named 1
    }
  }
  if {!$named} {
    puts "      no pin side is set for $prefix"
    set sides_ok 0
  }
}
verdict $sides_ok "pin sides setting by interface"

proc load {stage} {
  global flow_dir dbu_per_micron
  set file $flow_dir/$stage/$stage.odb
  if {![file exists $file]} {
    error "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set dbu_per_micron [[$db getTech] getDbUnitsPerMicron]
  return [[$db getChip] getBlock]
}

proc microns {dbu} {
  global dbu_per_micron
  expr {double($dbu) / $dbu_per_micron}
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# outline, utilization and aspect at the floorplan
set block [load floorplan]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_size [list [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
verdict [expr {abs([lindex $die_size 0] - [lindex $target_die 0]) < 0.001 &&
  abs([lindex $die_size 1] - [lindex $target_die 1]) < 0.001}] \
  [format "floorplan die %.3f x %.3f um, target %s um" {*}$die_size [join $target_die { x }]]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
set measured [expr {$used / [box_area $core]}]
verdict [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
  [format "floorplan utilization %.2f%%, target %.0f%% within %.0f points" [expr {100 * $measured}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
set aspect [expr {double([$core xMax] - [$core xMin]) / ([$core yMax] - [$core yMin])}]
verdict [expr {abs($aspect - $target_aspect_ratio) <= 0.02}] [format "core aspect %.3f, target %.1f" $aspect $target_aspect_ratio]

# the placed database: after scan when it has run
set scanned [file exists $flow_dir/scan/scan.odb]
set block [load [expr {$scanned ? "scan" : "place"}]]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[$block getDataBase] getTech]

# routing layers
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$bottom in {M1 M2} && $top eq $target_top_layer}] "database routing layers $bottom to $top"

# macros: columns facing each other across the channel, histogram memories in the north-east corner
set deskew {}
set histogram {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $deskew_memory} {
    lappend deskew $inst
  } elseif {$name eq $histogram_memory} {
    lappend histogram $inst
  }
}
verdict [expr {[llength $deskew] == 8 && [llength $histogram] == 2}] \
  "[llength $deskew] $deskew_memory and [llength $histogram] $histogram_memory"
set west_edges {}
set east_edges {}
foreach inst $deskew {
  lappend west_edges [[$inst getBBox] xMin]
}
set middle [expr {([tcl::mathfunc::min {*}$west_edges] + [tcl::mathfunc::max {*}$west_edges]) / 2.0}]
set channel_west {}
set channel_east {}
set orientation_ok 1
foreach inst $deskew {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[$box xMin] < $middle} {
    lappend channel_west [$box xMax]
    set expected MY
  } else {
    lappend channel_east [$box xMin]
    set expected R0
  }
  if {$orientation ne $expected} {
    puts "      [$inst getName] is $orientation, its column needs $expected"
    set orientation_ok 0
  }
}
verdict $orientation_ok "deskew columns: west column mirrored (MY), east column R0, pins on the channel"
verdict [expr {[llength $channel_west] == 4 && [llength $channel_east] == 4}] "four memories in each column"
if {[llength $channel_west] && [llength $channel_east]} {
  set channel [microns [expr {[tcl::mathfunc::min {*}$channel_east] - [tcl::mathfunc::max {*}$channel_west]}]]
  verdict [expr {abs($channel - $deskew_channel) <= 1}] [format "channel %.2f um, setting %.1f" $channel $deskew_channel]
  set centre [expr {([tcl::mathfunc::min {*}$channel_east] + [tcl::mathfunc::max {*}$channel_west]) / 2.0}]
  verdict [expr {$centre > ([$core xMin] + [$core xMax]) / 2.0}] "channel east of the core's middle"
}
set histogram_ok [expr {[llength $histogram] == 2}]
foreach inst $histogram {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box yMax] != [$core yMax] ||
      [$box xMin] < [$core xMin] + 0.75 * ([$core xMax] - [$core xMin])} {
    puts "      [$inst getName] is [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
    set histogram_ok 0
  }
}
verdict $histogram_ok "histogram memories on the north edge at the east end, R0 with pins west"

# keep-outs: rows clear of each halo, a soft blockage on each pin edge and no cell inside
set halo [expr {round($macro_halo * [$tech getDbUnitsPerMicron])}]
set keepout [expr {round($pin_edge_keepout * [$tech getDbUnitsPerMicron])}]
set rows_ok 1
set blockages_ok 1
set cells_ok 1
foreach inst [concat $deskew $histogram] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      set rows_ok 0
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= [lindex $strip 0] && [$area xMax] >= [lindex $strip 2] &&
        [$area yMin] <= [lindex $strip 1] && [$area yMax] >= [lindex $strip 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    puts "      [$inst getName] has no soft blockage on its pin edge"
    set blockages_ok 0
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      if {$cells_ok} {
        puts "      [$other getName] lies in the halo of [$inst getName]"
      }
      set cells_ok 0
    }
  }
}
verdict $rows_ok "no row inside a macro halo of $macro_halo um"
verdict $blockages_ok "soft keep-out of $pin_edge_keepout um on every macro pin edge"
verdict $cells_ok "no cell inside a macro halo"

# pin sides
set sides_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix side} $target_sides {
    if {[string match $prefix $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || ![llength $pins]} {
    puts "      $name has no side or no pin"
    set sides_ok 0
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$side ne $expected} {
    puts "      $name is on the $side side, expected $expected"
    set sides_ok 0
  }
}
verdict $sides_ok "every pin on its interface's side"

# scan chains
# the AND that holds scan_out low outside scan mode passes the chain on its A input
proc is_scan_out_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set mode [[[$inst getBlock] findBTerm scan_mode] getNet]
  set net [[$inst findITerm B] getNet]

  # back through the port buffer
  for {set depth 0} {$depth < 4 && $net ne $mode && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$net eq $mode}
}

proc loads_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend found [list [[$iterm getMTerm] getName] $iterm]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [is_scan_out_gate $iterm]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

if {!$scanned} {
  puts "note  scan has not run, chains not checked"
} else {
  set plain 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    } elseif {[string match DFF* $master]} {
      incr plain
    } elseif {[string match SDFH* $master]} {
      dict set flops $inst 0
    }
  }
  verdict [expr {$plain == 0}] "$plain flops left without scan"

  set first_stages {}
  foreach port {rst_n axi_rst_n} {
    foreach load [loads_behind [[$block findBTerm $port] getNet]] {
      lassign $load pin object
      if {$pin eq "D"} {
        lappend first_stages [$object getInst]
      }
    }
  }
  verdict [expr {[llength $first_stages] == 2}] "[llength $first_stages] reset synchronizers found"

  set enabled 0
  foreach load [loads_behind [[$block findBTerm scan_en] getNet]] {
    if {[lindex $load 0] eq "SE"} {
      incr enabled
    }
  }
  verdict [expr {$enabled == [dict size $flops]}] "scan_en reaches $enabled of [dict size $flops] scan flops"

  set chains_ok 1
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "      scan_in\[$chain\] is missing or unconnected"
      set chains_ok 0
      continue
    }
    set net [$input getNet]
    set members {}
    set ended 0
    while {!$ended} {
      set step [loads_behind $net]
      set next {}
      foreach load $step {
        lassign $load pin object
        if {$pin eq "SI"} {
          lappend next [$object getInst]
        } elseif {$pin eq "port" && [$object getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      if {$ended && [llength $next] == 0} break
      if {[llength $next] != 1 || $ended} {
        puts "      chain $chain branches or ends early after [llength $members] flops"
        set chains_ok 0
        break
      }
      set inst [lindex $next 0]
      if {![dict exists $flops $inst] || [dict get $flops $inst]} {
        puts "      chain $chain reaches [$inst getName] twice or off the scan flops"
        set chains_ok 0
        break
      }
      dict set flops $inst 1
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths [llength $members]
    if {[llength $members] && [lindex $members end] in $first_stages} {
      puts "      chain $chain ends on a synchronizer's first stage"
      set chains_ok 0
    }
  }
  set missing 0
  dict for {inst seen} $flops {
    if {!$seen} {
      incr missing
    }
  }
  verdict [expr {$chains_ok && $missing == 0}] \
    "$target_chains chains from scan_in to scan_out, lengths [lsort -integer -unique $lengths], $missing flops outside"
}

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
