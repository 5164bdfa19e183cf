source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/flow/spares.tcl
source $project/flow/clock_tree.tcl

set placement_file [expr {[info exists ::env(SPARE_CHECK_PLACE)] ? $::env(SPARE_CHECK_PLACE) : "$flow_dir/place/place.odb"}]
if {[info exists ::env(SPARE_CHECK_FINALS)]} {
  set final_files $::env(SPARE_CHECK_FINALS)
} else {
  set final_files [list $flow_dir/final/final.odb [file dirname $flow_dir]/eco_1g/final/final.odb]
}
if {![llength $final_files]} {
  error "SPARE_CHECK_FINALS names no database"
}
set reach $spare_reach
if {[info exists ::env(SPARE_CHECK_REACH)] && $::env(SPARE_CHECK_REACH) ne ""} {
  set reach $::env(SPARE_CHECK_REACH)
}
if {![string is double -strict $reach] || $reach <= 0} {
  error "SPARE_CHECK_REACH is $reach, expected a distance in um"
}

# each kind with its master, its row and the tie cell of that row
if {[llength $spare_rows] != 2} {
  error "spare_rows holds [llength $spare_rows] rows, expected two"
}
set vt_tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set expected {}
set row_index 0
foreach row $spare_rows {
  set ties [lmap cell $row {expr {[string match TIE* [lindex $cell 0]] ? [lindex $cell 1] : [continue]}}]
  if {[llength $ties] != 1} {
    error "row $row_index of spare_rows holds [llength $ties] tie cells, expected one"
  }
  foreach cell $row {
    lassign $cell base kind
    dict set expected $kind [list ${base}_ASAP7_75t_$vt_tag $row_index [lindex $ties 0]]
  }
  incr row_index
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc square_microns {dbu_per_micron width height} {
  expr {double($width) * $height / $dbu_per_micron / $dbu_per_micron}
}

proc position {dbu_per_micron location} {
  format (%.3f,%.3f) {*}[lmap value $location {expr {double($value) / $dbu_per_micron}}]
}

# spare instances by cluster and kind
proc spare_clusters {block label} {
  set clusters {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_\d{2,})_(.+)$} $name -> cluster kind]} {
      fail "$label: $name is named as a spare but not as spare_NN_<kind>"
      continue
    }
    dict set clusters $cluster $kind $inst
  }
  return $clusters
}

# every cell of spare_rows once, in its master, and nothing else
proc check_contents {clusters label} {
  global expected
  set complete {}
  dict for {cluster members} $clusters {
    set whole 1
    dict for {kind spec} $expected {
      if {![dict exists $members $kind]} {
        fail "$label: $cluster lacks its $kind ([lindex $spec 0])"
        set whole 0
      }
    }
    dict for {kind inst} $members {
      set master [[$inst getMaster] getName]
      if {![dict exists $expected $kind]} {
        fail "$label: $cluster has an extra cell [$inst getName] ($master)"
        set whole 0
      } elseif {$master ne [lindex [dict get $expected $kind] 0]} {
        fail "$label: [$inst getName] is $master, expected [lindex [dict get $expected $kind] 0]"
        set whole 0
      }
    }
    if {$whole} {
      lappend complete $cluster
    }
  }
  return $complete
}

# two rows, each abutting in the order of spare_rows from the flop's corner
proc check_layout {block clusters complete label} {
  global spare_rows
  set dbu_per_micron [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  foreach cluster $complete {
    set members [dict get $clusters $cluster]
    lassign [[dict get $members [lindex $spare_rows 0 0 1]] getLocation] x0 y0
    foreach row $spare_rows y [list $y0 [expr {$y0 + $row_height}]] {
      set x $x0
      foreach cell $row {
        set inst [dict get $members [lindex $cell 1]]
        if {[$inst getLocation] ne [list $x $y]} {
          fail "$label: [$inst getName] is at [position $dbu_per_micron [$inst getLocation]], its cluster puts it at\
            [position $dbu_per_micron [list $x $y]]"
        }
        incr x [[$inst getMaster] getWidth]
      }
    }
  }
}

# the middle of each cluster's footprint, which for two rows of one height is on the boundary between them
proc cluster_centres {clusters} {
  set centres {}
  dict for {cluster members} $clusters {
    set boxes [lmap inst [dict values $members] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return $centres
}

# empty where a clock pin's net is a tree net whose buffers go back to port clk, else what is wrong
proc tree_fault {block net} {
  set port_net [[$block findBTerm clk] getNet]
  if {$net eq $port_net} {
    return "is on the port net [$net getName], not on a clock tree net"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "is on [$net getName], which no cell drives"
    }
    set master [[$driver getMaster] getName]
    if {$depth == 0 && ![is_clock_buffer $driver]} {
      return "is on [$net getName], driven by [$driver getName] ($master), which is no clock buffer"
    }
    if {![string match BUF* $master]} {
      return "reaches clk through [$driver getName] ($master), which is no buffer"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "reaches [$driver getName], whose input is open"
    }
    if {$net eq $port_net} {
      return ""
    }
  }
  return "is more than 64 buffers from port clk"
}

# the net that a tie cell drives: spare_NN_low from the tie-low cell, spare_NN_high from the tie-high cell
proc tie_net {cluster tie} {
  return ${cluster}_[expr {$tie eq "tielo" ? "low" : "high"}]
}

# ties, open outputs, the flop's clock and scan pins
proc check_connections {block clusters label role} {
  global expected
  if {[$block findBTerm clk] eq "NULL"} {
    fail "$label: no port clk"
    return
  }
  set port_net [[$block findBTerm clk] getNet]
  set tie_kinds [lsort -unique [lmap spec [dict values $expected] {lindex $spec 2}]]
  dict for {cluster members} $clusters {
    foreach tie $tie_kinds {
      if {![dict exists $members $tie]} continue
      set name [tie_net $cluster $tie]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "$label: tie net $name is missing"
        continue
      }
      if {![$net isDoNotTouch]} {
        fail "$label: tie net $name is not dont_touch"
      }
      foreach bterm [$net getBTerms] {
        fail "$label: tie net $name reaches port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind ""
        regexp "^${cluster}_(.+)\$" [$inst getName] -> kind
        if {$kind eq $tie} {
          set allowed [$iterm isOutputSignal]
        } else {
          set allowed [expr {[dict exists $expected $kind] && [lindex [dict get $expected $kind] 2] eq $tie &&
            [$iterm isInputSignal] && $pin ne "CLK"}]
        }
        if {!$allowed} {
          fail "$label: tie net $name also connects [$inst getName]/$pin"
        }
      }
    }

    dict for {kind inst} $members {
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        fail "$label: [$inst getName] is a scan flop ([$master getName])"
      }
      foreach pin {SI SE} {
        if {[$master findMTerm $pin] ne "NULL"} {
          fail "$label: [$inst getName] has a scan pin $pin"
        }
      }
      if {![dict exists $expected $kind]} continue
      set tie [tie_net $cluster [lindex [dict get $expected $kind] 2]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
          if {$kind eq [lindex [dict get $expected $kind] 2]} {
            if {$net_name ne $tie} {
              fail "$label: [$inst getName]/$pin drives $net_name, expected $tie"
            }
          } elseif {$net ne "NULL"} {
            fail "$label: [$inst getName]/$pin drives $net_name, expected open"
          }
        } elseif {![$iterm isInputSignal]} {
          continue
        } elseif {$pin eq "CLK" && [$master isSequential]} {
          if {$net eq "NULL"} {
            fail "$label: [$inst getName]/CLK has no net"
          } elseif {$role eq "placement"} {
            if {$net ne $port_net} {
              fail "$label: [$inst getName]/CLK is on $net_name, expected the port net [$port_net getName]"
            }
          } else {
            set fault [tree_fault $block $net]
            if {$fault ne ""} {
              fail "$label: [$inst getName]/CLK $fault"
            }
          }
        } elseif {$net_name ne $tie} {
          fail "$label: [$inst getName]/$pin is on $net_name, expected $tie"
        }
      }
    }
  }
}

# fixed and dont_touch, the flop only once the tree is built
proc check_status {clusters label role} {
  global spare_rows
  set flop [lindex $spare_rows 0 0 1]
  dict for {cluster members} $clusters {
    dict for {kind inst} $members {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$label: [$inst getName] is [$inst getPlacementStatus], expected FIRM"
      }
      if {$role eq "placement" && $kind eq $flop} {
        if {[$inst isDoNotTouch]} {
          fail "$label: [$inst getName] is dont_touch before the clock tree, which the tree builder refuses"
        }
      } elseif {![$inst isDoNotTouch]} {
        fail "$label: [$inst getName] is not dont_touch"
      }
    }
  }
}

# macro halos, placement blockages and the band along the core edges
proc check_keepouts {block clusters label} {
  global macro_halo pin_edge_keepout
  set dbu_per_micron [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set keepouts {}
  set halo [expr {round($macro_halo * $dbu_per_micron)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list "the halo of [plain_name $inst]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list "a placement blockage at [position $dbu_per_micron [list [$box xMin] [$box yMin]]]" \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set band [expr {round($pin_edge_keepout * $dbu_per_micron)}]
  set inner [list [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] [expr {[$core xMax] - $band}] \
    [expr {[$core yMax] - $band}]]
  dict for {cluster members} $clusters {
    foreach inst [dict values $members] {
      set box [$inst getBBox]
      foreach keepout $keepouts {
        lassign $keepout what x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          fail "$label: [$inst getName] lies in $what"
        }
      }
      lassign $inner x0 y0 x1 y1
      if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        fail "$label: [$inst getName] lies in the $pin_edge_keepout um band along the core edges"
      }
    }
  }
}

# worst distance from a register to its nearest cluster centre
proc check_reach {block centres label} {
  global reach
  set dbu_per_micron [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu_per_micron}]
  set registers 0
  set over 0
  set worst -1
  set worst_name ""
  set worst_cluster ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || !([string match DFF* $master] || [string match SDF* $master])} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    set nearest_cluster ""
    dict for {cluster centre} $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $limit} {
      incr over
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [plain_name $inst]
      set worst_cluster $nearest_cluster
    }
  }
  if {!$registers} {
    fail "$label: no registers to measure the reach from"
    return {}
  }
  set worst [expr {$worst / $dbu_per_micron}]
  if {$over} {
    fail [format "%s: %d of %d registers are farther than %.1f um from a cluster centre, worst %s at %.2f um from %s" \
      $label $over $registers $reach $worst_name $worst $worst_cluster]
  }
  puts [format "spare reach in %s: %d registers, worst %s at %.2f um from %s, limit %.1f um" $label $registers \
    $worst_name $worst $worst_cluster $reach]
  return $worst
}

# counts, area and the share of the standard cells
proc report_spares {block clusters label} {
  set dbu_per_micron [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set by_master {}
  set spare_area 0.0
  set cells 0
  dict for {cluster members} $clusters {
    foreach inst [dict values $members] {
      set master [$inst getMaster]
      dict incr by_master [$master getName]
      set spare_area [expr {$spare_area + [square_microns $dbu_per_micron [$master getWidth] [$master getHeight]]}]
      incr cells
    }
  }
  set cell_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      incr left_out
      continue
    }
    set cell_area [expr {$cell_area + [square_microns $dbu_per_micron [$master getWidth] [$master getHeight]]}]
  }
  set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
  puts [format "spares in %s: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" $label \
    [dict size $clusters] $cells $spare_area $share $cell_area]
  puts "  left out of the standard cells: $left_out fillers and decaps (CORE SPACER), taps (CORE WELLTAP) and end caps"
  foreach master [lsort [dict keys $by_master]] {
    puts [format "  %-24s %5d" $master [dict get $by_master $master]]
  }
  return [list [dict size $clusters] $cells $spare_area]
}

# name, master, location and orientation of every spare
proc spare_records {block clusters} {
  set dbu_per_micron [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set records {}
  dict for {cluster members} $clusters {
    foreach inst [dict values $members] {
      dict set records [$inst getName] [list [[$inst getMaster] getName] [position $dbu_per_micron [$inst getLocation]] \
        [$inst getOrient]]
    }
  }
  return $records
}

proc check_database {file role} {
  if {![file exists $file]} {
    fail "$file is missing"
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set clusters [spare_clusters $block $file]
  if {![dict size $clusters]} {
    fail "$file holds no spare cells"
    odb::dbDatabase_destroy $db
    return {}
  }
  set complete [check_contents $clusters $file]
  check_layout $block $clusters $complete $file
  check_connections $block $clusters $file $role
  check_status $clusters $file $role
  check_keepouts $block $clusters $file
  set figures [report_spares $block $clusters $file]
  set worst {}
  if {$role eq "final"} {
    set worst [check_reach $block [cluster_centres $clusters] $file]
  }
  set records [spare_records $block $clusters]
  odb::dbDatabase_destroy $db
  list $records $figures $worst
}

# placement, where the spares are born
lassign [check_database $placement_file placement] placed placed_figures

# each final database, and its spares against placement
set worst_reach {}
foreach file $final_files {
  lassign [check_database $file final] records figures worst
  if {$worst ne ""} {
    lappend worst_reach $worst
  }
  if {![dict size $records] || ![dict size $placed]} continue
  set moved 0
  dict for {name record} $placed {
    lassign $record master location orient
    if {![dict exists $records $name]} {
      fail "$file: $name of $placement_file is missing"
      continue
    }
    lassign [dict get $records $name] final_master final_location final_orient
    if {$final_master ne $master} {
      fail "$file: $name is $final_master, in $placement_file $master"
    }
    if {$final_location ne $location || $final_orient ne $orient} {
      fail "$file: $name is at $final_location $final_orient, in $placement_file at $location $orient"
      incr moved
    }
  }
  foreach name [dict keys $records] {
    if {![dict exists $placed $name]} {
      fail "$file: $name is a spare that $placement_file lacks"
    }
  }
  puts "spares in $file against $placement_file: [dict size $records] of [dict size $placed], $moved moved"
}

foreach failure $failures {
  puts "spare_check FAIL $failure"
}
if {[llength $failures]} {
  error "spare_check: [llength $failures] failures"
}
lassign $placed_figures clusters cells spare_area
puts [format "spare_check PASS %d clusters, %d cells, %.1f um2, worst reach %.2f um of %.1f um, final databases: %s" \
  $clusters $cells $spare_area [tcl::mathfunc::max {*}$worst_reach] $reach [join $final_files {, }]]
