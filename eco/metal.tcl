source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/eco/changes.tcl
read_technology
read_libraries
read_db $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]
set output $::env(METAL_ECO_OUTPUT)
set output_dir [file dirname $output]

# database names escape the hierarchy separator and bus brackets
proc database_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc netlist_name {object} {
  string map {\\/ / \\[ [ \\] ]} [$object getName]
}

proc find_net {name} {
  global block
  foreach candidate [list $name [database_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [database_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the change: spare requests and reconnections, one a line
set spare_kinds {dff xor2 aoi22 buf nand2 nor2 aoi21 oai21 inv}
set changes_file $::env(METAL_ECO_CHANGES)
set channel [open $changes_file]
set text [read $channel]
close $channel
set requests {}
set reconnections {}
set line_number 0
foreach line [split $text \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set where "$changes_file:$line_number"
  if {[catch {llength $line}]} {
    error "$where: not a list of words: $line"
  }
  switch -- [lindex $line 0] {
    spare {
      if {[llength $line] < 4 || [lindex $line 1] ni $spare_kinds} {
        error "$where: expected 'spare KIND LABEL PIN=NET ...' with KIND one of $spare_kinds: $line"
      }
      set pins {}
      foreach assignment [lrange $line 3 end] {
        if {![regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $assignment -> pin net] || [dict exists $pins $pin]} {
          error "$where: '$assignment' is no single PIN=NET"
        }
        dict set pins $pin $net
      }
      lappend requests [dict create where $where kind [lindex $line 1] label [lindex $line 2] pins $pins]
    }
    reconnect {
      if {[llength $line] ni {3 4} || ![regexp {^(.+)/([A-Za-z0-9]+)$} [lindex $line 1] -> inst_name pin]} {
        error "$where: expected 'reconnect INSTANCE/PIN NET ?OLD_NET?': $line"
      }
      lappend reconnections [dict create where $where inst $inst_name pin $pin net [lindex $line 2] \
        old [lindex $line 3]]
    }
    default {
      error "$where: unknown command [lindex $line 0]"
    }
  }
}
if {![llength $requests]} {
  error "$changes_file asks for no spare cell"
}

# a net may also be named by a pin on it, such as a register's QN, which survives a renamed net
proc pin_net {token} {
  if {[find_net $token] ne "NULL" || ![regexp {^(.+)/([A-Za-z0-9]+)$} $token -> inst_name pin]} {
    return $token
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    return $token
  }
  netlist_name [[$inst findITerm $pin] getNet]
}
set requests [lmap request $requests {
  dict set request pins [dict map {pin token} [dict get $request pins] {
    expr {$pin in {Y QN} ? $token : [pin_net $token]}
  }]
}]
set reconnections [lmap reconnection $reconnections {
  dict set reconnection net [pin_net [dict get $reconnection net]]
}]

# nets that spare outputs create; every other net named must exist
set created {}
foreach request $requests {
  set outputs 0
  dict for {pin net} [dict get $request pins] {
    if {$pin in {Y QN}} {
      incr outputs
      if {[find_net $net] ne "NULL" || [dict exists $created $net]} {
        error "[dict get $request where]: output net $net exists already"
      }
      dict set created $net 1
    } elseif {$pin eq "CLK"} {
      error "[dict get $request where]: the spare flop's clock stays on its clock net"
    }
  }
  if {$outputs != 1} {
    error "[dict get $request where]: a spare request connects exactly one output (Y or QN)"
  }
}
proc check_net {where name} {
  global created
  if {[find_net $name] eq "NULL" && ![dict exists $created $name]} {
    error "$where: no net $name in the database or among the new nets"
  }
}
foreach request $requests {
  dict for {pin net} [dict get $request pins] {
    check_net [dict get $request where] $net
  }
}
foreach reconnection $reconnections {
  set where [dict get $reconnection where]
  check_net $where [dict get $reconnection net]
  set inst [find_inst [dict get $reconnection inst]]
  if {$inst eq "NULL" || [$inst findITerm [dict get $reconnection pin]] eq "NULL"} {
    error "$where: no pin [dict get $reconnection inst]/[dict get $reconnection pin]"
  }
  if {[string match spare_* [$inst getName]]} {
    error "$where: spare pins are connected by spare requests only"
  }
  set iterm [$inst findITerm [dict get $reconnection pin]]
  if {![$iterm isInputSignal]} {
    error "$where: [dict get $reconnection inst]/[dict get $reconnection pin] is no input"
  }
  set current [$iterm getNet]
  set old [dict get $reconnection old]
  if {$old ne "" && ($current eq "NULL" || [netlist_name $current] ne $old)} {
    error "$where: [dict get $reconnection inst]/[dict get $reconnection pin] is on\
      [expr {$current eq "NULL" ? "no net" : [netlist_name $current]}], not $old"
  }
}

# cells and wires of the reference, the input unless told otherwise; a metal-only change keeps every cell with
# its master, place and orientation, fill included
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# a wire's signature: its entry and shape counts and a hash of its entries
proc wire_table {block} {
  set table {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [$wire length]
    set hash 0
    for {set index 0} {$index < $length} {incr index} {
      set hash [expr {($hash * 31 + [$wire getData $index] + [$wire getOpcode $index]) & 0xffffffff}]
    }
    dict set table [$net getName] [list $length [$wire count] $hash]
  }
  return $table
}

set reference_file [expr {[info exists ::env(METAL_ECO_REFERENCE)] ? $::env(METAL_ECO_REFERENCE) : $::env(METAL_ECO_INPUT)}]
set reference_block [eco_read_block $reference_file]
set reference_cells [cell_table $reference_block]
set reference_wires [wire_table $reference_block]
odb::dbDatabase_destroy [$reference_block getDb]

# free spares by kind: every input but the clock still on its cluster's tie net, and the output open
proc spare_kind {inst} {
  if {[regexp {^spare_([0-9]+)_([a-z]+[0-9]*)(_[0-9]+)?$} [$inst getName] -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# a cluster's tie nets are those on the outputs of its tie cells, whatever their names
proc tie_nets {cluster} {
  set nets {}
  foreach kind {tielo tiehi} {
    set tie [find_inst spare_${cluster}_$kind]
    if {$tie eq "NULL"} continue
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc spare_free {inst} {
  lassign [spare_kind $inst] cluster kind
  set ties [tie_nets $cluster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || $net ni $ties} {
        return 0
      }
    }
  }
  return 1
}

set free {}
set spare_count 0
foreach inst [$block getInsts] {
  set found [spare_kind $inst]
  if {![llength $found] || [lindex $found 1] ni $spare_kinds} continue
  incr spare_count
  if {[spare_free $inst]} {
    dict lappend free [lindex $found 1] $inst
  }
}
puts "metal eco: $spare_count spare gates and flops, [llength [concat {*}[dict values $free]]] of them free"

# pins that the reconnections move onto or off a net, by net name
set arriving {}
set leaving {}
foreach reconnection $reconnections {
  set iterm [[find_inst [dict get $reconnection inst]] findITerm [dict get $reconnection pin]]
  dict lappend arriving [dict get $reconnection net] $iterm
  if {[$iterm getNet] ne "NULL"} {
    dict lappend leaving [netlist_name [$iterm getNet]] $iterm
  }
}

proc pin_places {name} {
  global arriving leaving
  set places {}
  set away [expr {[dict exists $leaving $name] ? [dict get $leaving $name] : {}}]
  set net [find_net $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ni $away} {
        lappend places [centre [$iterm getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend places [centre [$bterm getBBox]]
    }
  }
  if {[dict exists $arriving $name]} {
    foreach iterm [dict get $arriving $name] {
      lappend places [centre [$iterm getBBox]]
    }
  }
  return $places
}

set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
global_route -start_incremental

# a pin to another net; the database refuses to connect a dont_touch cell or net, which every spare cell and
# tie net is, so the mark is lifted for the move and put back after it
proc move_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# each request takes the free spare of its kind nearest to the centroid of the pins it will join, in file
# order, so that a later request sees where an earlier one went
set touched {}
set used {}
set chosen {}
foreach request $requests {
  set where [dict get $request where]
  set kind [dict get $request kind]
  set places {}
  dict for {pin name} [dict get $request pins] {
    lappend places {*}[pin_places $name]
  }
  if {![llength $places]} {
    error "$where: the nets of this request have no placed pin yet, so no spare can be chosen"
  }
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set x [expr {$x / [llength $places]}]
  set y [expr {$y / [llength $places]}]
  set best ""
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {[dict exists $used [$inst getName]]} continue
    lassign [centre [$inst getBBox]] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$where: no free $kind spare left"
  }
  dict set used [$best getName] 1
  lassign [centre [$best getBBox]] spare_x spare_y
  set farthest 0.0
  foreach place $places {
    set farthest [expr {max($farthest, hypot($spare_x - [lindex $place 0], $spare_y - [lindex $place 1]))}]
  }

  dict for {pin name} [dict get $request pins] {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$where: [[$best getMaster] getName] has no pin $pin"
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [database_name $name]]
      $net setSigType SIGNAL
    }
    move_pin $iterm $net
  }
  dict set request spare [$best getName]
  dict set request master [[$best getMaster] getName]
  dict set request distance [microns $best_distance]
  dict set request farthest [microns $farthest]
  dict set request at [list [microns $spare_x] [microns $spare_y]]
  lappend chosen $request
  puts [format "metal eco: %s %s takes %s at (%.2f, %.2f), %.2f um from the centroid of %d pins, %.2f um from the farthest" \
    $kind [dict get $request label] [$best getName] [microns $spare_x] [microns $spare_y] [microns $best_distance] \
    [llength $places] [microns $farthest]]
}

foreach reconnection $reconnections {
  set iterm [[find_inst [dict get $reconnection inst]] findITerm [dict get $reconnection pin]]
  set net [find_net [dict get $reconnection net]]
  set old [$iterm getNet]
  move_pin $iterm $net
  puts "metal eco: [dict get $reconnection inst]/[dict get $reconnection pin] from\
    [expr {$old eq "NULL" ? "no net" : [netlist_name $old]}] to [dict get $reconnection net]"
}

proc check_metal_only {stage} {
  global block reference_cells reference_file
  set now [cell_table $block]
  set faults {}
  dict for {name was} $reference_cells {
    if {![dict exists $now $name]} {
      lappend faults "removed $name"
    } elseif {[lindex [dict get $now $name] 0] ne [lindex $was 0]} {
      lappend faults "master of $name [lindex $was 0] to [lindex [dict get $now $name] 0]"
    } elseif {[lrange [dict get $now $name] 1 3] ne [lrange $was 1 3]} {
      lappend faults "moved $name from [lrange $was 1 3] to [lrange [dict get $now $name] 1 3]"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $reference_cells $name]} {
      lappend faults "added $name ([lindex $entry 0])"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "metal eco: $fault"
    }
    error "metal-only check $stage: [llength $faults] cells differ from $reference_file"
  }
  puts "metal eco: metal-only check $stage: [dict size $now] cells as in $reference_file"
}
check_metal_only "after the edits"

# wires of every net that gained or lost a pin
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal eco: [dict size $touched] nets touched, $destroyed of them had wires"
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt

# the detailed router routes every net that has guides and sizes its workers by the die, which on this block
# came to a whole new route or past 12 GB, and it reroutes any wire in its window that it finds in violation, the
# clock tree's too; so the touched nets are routed in a window, with the die and the gcell grid cut down to it,
# the other nets' guides set aside and their wires detached, those in the window standing in as obstructions
# (first metal aside, which is the cells' own). All of it is put back after the route.
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc extent {boxes margin} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box left bottom right top
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc overlap {a b} {
  expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] && [lindex $a 3] > [lindex $b 1]
    && [lindex $a 1] < [lindex $b 3]}
}

# the shapes of a wire as {layer x0 y0 x1 y1}, vias by their boxes
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

proc route_window {window names} {
  global block output_dir
  set die [box_list [$block getDieArea]]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

  # the window on gcell lines, inside the die
  lassign $window x0 y0 x1 y1
  set first_x [expr {max(0, ($x0 - [lindex $grid_x 0]) / $step_x)}]
  set first_y [expr {max(0, ($y0 - [lindex $grid_y 0]) / $step_y)}]
  set count_x [expr {min([llength $grid_x] - $first_x, ($x1 - [lindex $grid_x 0]) / $step_x + 1 - $first_x)}]
  set count_y [expr {min([llength $grid_y] - $first_y, ($y1 - [lindex $grid_y 0]) / $step_y + 1 - $first_y)}]
  set origin_x [expr {[lindex $grid_x 0] + $first_x * $step_x}]
  set origin_y [expr {[lindex $grid_y 0] + $first_y * $step_y}]
  set window [list $origin_x $origin_y [expr {min([lindex $die 2], $origin_x + $count_x * $step_x)}] \
    [expr {min([lindex $die 3], $origin_y + $count_y * $step_y)}]]
  puts [format "metal eco: route in (%.2f, %.2f) to (%.2f, %.2f) for %d nets" {*}[lmap value $window {microns $value}] \
    [llength $names]]

  set saved_guides {}
  set saved_wires {}
  set obstructions {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $names} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [box_list $box]
      lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] {*}[box_list $box] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes {}
    if {![llength $boxes]} {
      set shapes [wire_shapes $wire]
      set boxes [lmap shape $shapes {lrange $shape 1 4}]
    }
    if {[llength $boxes] && [overlap [extent $boxes 0] $window]} {
      if {![llength $shapes]} {
        set shapes [wire_shapes $wire]
      }
      foreach shape $shapes {
        lassign $shape layer left bottom right top
        if {[$layer getRoutingLevel] == 1 || ![overlap [lrange $shape 1 4] $window]} continue
        lappend obstructions [odb::dbObstruction_create $block $layer $left $bottom $right $top]
      }
    }
    $wire detach
    lappend saved_wires [list $net $wire]
  }
  puts "metal eco: [llength $saved_guides] guides and [llength $saved_wires] wires set aside,\
    [llength $obstructions] obstructions for the wires in the window"
  set box [odb::new_Rect {*}$window]
  $block setDieArea $box
  odb::delete_Rect $box
  $grid resetGrid
  $grid addGridPatternX $origin_x $count_x $step_x
  $grid addGridPatternY $origin_y $count_y $step_y

  # the wires kept in the window can carry violations of their own, which the router does not clear, so it stops
  # after 16 rounds rather than 64
  detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter 16 -verbose 1

  set box [odb::new_Rect {*}$die]
  $block setDieArea $box
  odb::delete_Rect $box
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $saved_wires {
    lassign $entry net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  foreach entry $saved_guides {
    lassign $entry net layer via_layer left bottom right top congested jumper term
    set box [odb::new_Rect $left $bottom $right $top]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# one window round the touched nets, over their pins and new guides; the router keeps state from one run to the
# next in a session (DRT-0406 on a second window), so a change far apart needs a stage run for each part
set boxes {}
dict for {name net} $touched {
  foreach guide [$net getGuides] {
    lappend boxes [box_list [$guide getBox]]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [box_list [$iterm getBBox]]
  }
}
route_window [extent $boxes [dbu 3.0]] [dict keys $touched]

# the result: routed touched nets, no violation, the same cells
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [netlist_name $net]
  }
}
if {[llength $unrouted]} {
  error "touched nets left unrouted: $unrouted"
}

# violations of the touched nets fail the stage; those among the other wires are counted
set violations 0
set other_violations 0
if {![file exists $output_dir/drc.rpt]} {
  error "the route wrote no $output_dir/drc.rpt"
}
set channel [open $output_dir/drc.rpt]
set report [read $channel]
close $channel
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
  set ours 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $touched [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {$ours} {
    incr violations
  } else {
    incr other_violations
  }
}
puts "metal eco: $violations violations on the touched nets, $other_violations among the other wires of the window"
if {$violations} {
  error "detailed route left $violations violations on the touched nets, see $output_dir/drc.rpt"
}
check_metal_only "after routing"

# nets whose wiring differs from the reference
set wires [wire_table $block]
set rerouted {}
dict for {name entry} $wires {
  if {![dict exists $reference_wires $name] || [dict get $reference_wires $name] ne $entry} {
    lappend rerouted $name
  }
}
dict for {name entry} $reference_wires {
  if {![dict exists $wires $name]} {
    lappend rerouted $name
  }
}
set unplanned [lmap name $rerouted {expr {[dict exists $touched $name] ? [continue] : $name}}]

write_db $output.odb
write_def $output.def
write_verilog $output.v

set channel [open $::env(METAL_ECO_REPORT) w]
puts $channel "change $changes_file on $::env(METAL_ECO_INPUT)"
puts $channel ""
puts $channel [format "%-14s %-6s %-18s %-8s %-22s %-16s %8s %8s" request kind spare cluster master place centroid_um farthest_um]
foreach request $chosen {
  lassign [spare_kind [$block findInst [dict get $request spare]]] cluster
  puts $channel [format "%-14s %-6s %-18s %-8s %-22s %-16s %8.2f %8.2f" [dict get $request label] [dict get $request kind] \
    [dict get $request spare] spare_$cluster [dict get $request master] \
    [format "(%.2f, %.2f)" {*}[dict get $request at]] [dict get $request distance] [dict get $request farthest]]
}
puts $channel ""
puts $channel "touched nets [dict size $touched]: [lsort [lmap net [dict values $touched] {netlist_name $net}]]"
puts $channel "rerouted nets [llength $rerouted], of which untouched [llength $unplanned]: [lrange [lsort [lmap name $unplanned {string map {\\/ / \\[ [ \\] ]} $name}]] 0 19]"
puts $channel "violations on touched nets $violations, among the other wires of the window $other_violations"
puts $channel "cells unchanged [dict size $reference_cells]"
close $channel
puts "metal eco: [llength $rerouted] nets rerouted, [llength $unplanned] of them untouched by the change"
