# spare cells for metal-only fixes: clusters of two rows each, the lower row tied low and the upper row tied
# high, with every output left open; cells are spare_<cluster>_<kind>, the tie nets spare_<cluster>_low and _high
set spare_rows {
  {{DFFHQNx1 dff} {XOR2x2 xor2} {AOI22x1 aoi22} {BUFx2 buf} {TIELOx1 tielo}}
  {{NAND2x1 nand2_0} {NAND2x1 nand2_1} {NOR2x1 nor2_0} {NOR2x1 nor2_1} {AOI21x1 aoi21} {OAI21x1 oai21}
   {INVx1 inv_0} {INVx1 inv_1} {TIEHIx1 tiehi}}
}

proc spare_master {base} {
  set tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
  if {$master eq "NULL"} {
    error "spare cell ${base}_ASAP7_75t_$tag is in no library read"
  }
  return $master
}

proc spare_width {} {
  global spare_rows
  set widths {}
  foreach row $spare_rows {
    set width 0
    foreach cell $row {
      incr width [[spare_master [lindex $cell 0]] getWidth]
    }
    lappend widths $width
  }
  tcl::mathfunc::max {*}$widths
}

proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}

# row segments by their lower edge: {x0 x1 orientation}
proc row_segments {block} {
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $segments
}

proc segment_at {segments y x0 x1} {
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

proc boxes_overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

# keep-outs: macros with their halo, every placement blockage (the memories' pin channels) and a band along
# the die edges that the port buffers use
proc spare_keepouts {block} {
  global macro_halo pin_edge_keepout
  set halo [expr {round($macro_halo * 1000)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set band [expr {round($pin_edge_keepout * 1000)}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  lappend keepouts [list $x0 $y0 [expr {$x0 + $band}] $y1] [list [expr {$x1 - $band}] $y0 $x1 $y1] \
    [list $x0 $y0 $x1 [expr {$y0 + $band}]] [list $x0 [expr {$y1 - $band}] $x1 $y1]
  return $keepouts
}

# placed cells in tiles of 10 um, each entry {box fixed}
proc cell_tiles {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set tiles [tile_add $tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER} || [string match spare_* [$inst getName]]}]]
  }
  return $tiles
}

proc tile_add {tiles box fixed} {
  for {set tx [expr {[lindex $box 0] / 10000}]} {$tx <= [lindex $box 2] / 10000} {incr tx} {
    for {set ty [expr {[lindex $box 1] / 10000}]} {$ty <= [lindex $box 3] / 10000} {incr ty} {
      dict lappend tiles $tx,$ty [list $box $fixed]
    }
  }
  return $tiles
}

proc cells_near {tiles box} {
  set found {}
  for {set tx [expr {[lindex $box 0] / 10000}]} {$tx <= [lindex $box 2] / 10000} {incr tx} {
    for {set ty [expr {[lindex $box 1] / 10000}]} {$ty <= [lindex $box 3] / 10000} {incr ty} {
      if {[dict exists $tiles $tx,$ty]} {
        lappend found {*}[dict get $tiles $tx,$ty]
      }
    }
  }
  return $found
}

# the free footprint nearest a point within the search radius: two rows that both reach across it, clear of
# keep-outs and of fixed cells, with the least overlap of placed cells, then the shortest distance
proc spare_site {block segments keepouts tiles x y radius width} {
  set core [$block getCoreArea]
  set first [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first yMax] - [$first yMin]}]
  set height [expr {2 * $row_height}]
  set row_origin [$first yMin]
  set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set window [list [expr {$x - $radius - $width}] [expr {$y - $radius - $height}] [expr {$x + $radius + $width}] \
    [expr {$y + $radius + $height}]]
  set first_row [expr {max(0, ($y - $radius - $row_origin) / $row_height)}]
  set last_row [expr {($y + $radius - $row_origin) / $row_height + 1}]

  # cells of the window by row: {x0 x1 covered_height fixed}
  set by_row {}
  foreach entry [cells_near $tiles $window] {
    lassign [lindex $entry 0] x0 y0 x1 y1
    if {$x1 <= [lindex $window 0] || $x0 >= [lindex $window 2]} continue
    for {set row [expr {max($first_row, ($y0 - $row_origin) / $row_height)}]} {$row <= $last_row} {incr row} {
      set bottom [expr {$row_origin + $row * $row_height}]
      if {$bottom >= $y1} break
      set covered [expr {min($y1, $bottom + $row_height) - max($y0, $bottom)}]
      if {$covered > 0} {
        dict lappend by_row $row [list $x0 $x1 $covered [lindex $entry 1]]
      }
    }
  }

  set best {}
  for {set row $first_row} {$row < $last_row} {incr row} {
    set y0 [expr {$row_origin + $row * $row_height}]
    set column [expr {($x - $radius - $width / 2 - [$core xMin]) / $step}]
    for {set x0 [expr {[$core xMin] + $column * $step}]} {$x0 <= $x + $radius} {incr x0 $step} {
      set x1 [expr {$x0 + $width}]
      set distance [expr {hypot($x0 + $width / 2 - $x, $y0 + $row_height - $y)}]
      if {$distance > $radius} continue
      if {[llength $best] && [lindex $best 0] == 0 && $distance >= [lindex $best 1]} continue
      set lower [segment_at $segments $y0 $x0 $x1]
      set upper [segment_at $segments [expr {$y0 + $row_height}] $x0 $x1]
      if {![llength $lower] || ![llength $upper]} continue
      set box [list $x0 $y0 $x1 [expr {$y0 + $height}]]
      set blocked 0
      foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout] > 0} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set overlap 0.0
      foreach part [list $row [expr {$row + 1}]] {
        if {![dict exists $by_row $part]} continue
        foreach cell [dict get $by_row $part] {
          lassign $cell left right covered fixed
          set shared [expr {min($right, $x1) - max($left, $x0)}]
          if {$shared <= 0} continue
          if {$fixed} {
            set blocked 1
            break
          }
          set overlap [expr {$overlap + double($shared) * $covered}]
        }
        if {$blocked} break
      }
      if {$blocked || ($overlap > 0 && [info exists ::spare_free_only] && $::spare_free_only)} continue
      if {![llength $best] || $overlap < [lindex $best 0] ||
          ($overlap == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $overlap $distance $x0 $y0 [lindex $lower 2] [lindex $upper 2]]
      }
    }
  }
  return $best
}

proc spare_box {block site width} {
  set first [[lindex [$block getRows] 0] getBBox]
  lassign $site overlap distance x0 y0
  list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * ([$first yMax] - [$first yMin])}]
}

proc place_spare_cluster {block index site} {
  global spare_rows
  lassign $site overlap distance x0 y0 lower_orient upper_orient
  set row_height [expr {[[[lindex [$block getRows] 0] getBBox] yMax] - [[[lindex [$block getRows] 0] getBBox] yMin]}]
  set prefix [format spare_%02d $index]
  set clock_net [[$block findBTerm clk] getNet]
  set ties {}
  set insts {}
  foreach row $spare_rows orient [list $lower_orient $upper_orient] y [list $y0 [expr {$y0 + $row_height}]] {
    set x $x0
    foreach cell $row {
      lassign $cell base kind
      set master [spare_master $base]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend insts $inst
      if {[string match TIE* $base]} {
        set tie [odb::dbNet_create $block ${prefix}_[expr {$kind eq "tielo" ? "low" : "high"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie
          }
        }
        lappend ties $tie
      }
    }
  }

  # the lower row's inputs to the tie-low cell, the upper row's to the tie-high cell, the flop on the core clock
  foreach inst $insts {
    set kind [string range [$inst getName] [string length $prefix]+1 end]
    if {[string match tie* $kind]} continue
    set tie [expr {$kind in {dff xor2 aoi22 buf} ? [lindex $ties 0] : [lindex $ties 1]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie
      }
    }
  }
  return [list [expr {$x0 + [spare_width] / 2}] [expr {$y0 + $row_height}]]
}

# clusters on a grid over the core, skipping points in keep-outs, then one more cluster at a time beside the
# register farthest from any, until every register has a cluster within the reach
proc insert_spares {} {
  global spare_columns spare_grid_rows spare_reach spare_search
  set block [ord::get_db_block]
  set segments [row_segments $block]
  set keepouts [spare_keepouts $block]
  set tiles [cell_tiles $block]
  set width [spare_width]
  set core [$block getCoreArea]
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_grid_rows)}]
  set radius [expr {round($spare_search * 1000)}]
  set centres {}
  set index 0
  for {set j 0} {$j < $spare_grid_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
      set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
      set point [list $x $y $x $y]
      set inside 0
      foreach keepout $keepouts {
        if {[lindex $keepout 0] <= $x && $x <= [lindex $keepout 2] && [lindex $keepout 1] <= $y && $y <= [lindex $keepout 3]} {
          set inside 1
        }
      }
      if {$inside} continue
      set site [spare_site $block $segments $keepouts $tiles $x $y $radius $width]
      if {![llength $site]} {
        error "no room for a spare cluster within $spare_search um of ([microns $x], [microns $y])"
      }
      lappend centres [place_spare_cluster $block $index $site]
      set tiles [tile_add $tiles [spare_box $block $site $width] 1]
      incr index
    }
  }
  puts "spares: $index clusters on the grid"

  set reach [expr {round($spare_reach * 1000)}]
  set registers [lmap inst [$block getInsts] {expr {[is_register $inst] && ![string match spare_* [$inst getName]] ? $inst : [continue]}}]
  for {set added 0} {1} {incr added} {
    set farthest {}
    set worst 0
    foreach inst $registers {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest 1e30
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set farthest [list $x $y [$inst getName]]
      }
    }
    if {$worst <= $reach} break
    if {$added >= 20} {
      error "[lindex $farthest 2] is still [format %.1f [microns $worst]] um from a spare cluster"
    }
    lassign $farthest x y
    set site {}
    for {set search $radius} {$search <= $reach / 2 && ![llength $site]} {incr search $radius} {
      set site [spare_site $block $segments $keepouts $tiles $x $y $search $width]
    }
    if {![llength $site]} {
      error "no room for a spare cluster within [microns [expr {$reach / 2}]] um of [lindex $farthest 2]"
    }
    lappend centres [place_spare_cluster $block $index $site]
    set tiles [tile_add $tiles [spare_box $block $site $width] 1]
    incr index
  }
  # supplies first, since a dont_touch cell takes no new connection; the flop stays free for the tree builder
  global_connect
  foreach inst [spare_instances] {
    if {![string match *_dff [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  set area 0.0
  foreach inst [spare_instances] {
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2, every register within %.1f um (worst %.1f um)" $index \
    [llength [spare_instances]] $area $spare_reach [microns $worst]]
}
