source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/eco/changes.tcl

set round $::env(ECO_ROUND)
set round_dir $::env(ECO_ROUND_DIR)
set core_period $::env(ECO_PERIOD)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# limits over all rounds: 3% of the base's standard cells, and the SLVT share of the specification
set change_limit_pct 3.0
set slvt_limit_pct 25.0

# what a stage must show to be called a long wire or a weak driver, in ps
set long_wire_delay 10.0
set weak_driver_slew 60.0

# search per endpoint
set moves_per_endpoint 6
set least_gain 0.5

read_technology
read_libraries_both
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set fast_tag SL
set buffer_tag [string map {VT {}} [lindex $library_vts 0]]

# budget left by the earlier rounds
set base [eco_instances [eco_read_block $::env(ECO_BASE)]]
set start [eco_instances $block]
set base_cells 0
dict for {name entry} $base {
  if {[lindex $entry 1] ne "macro"} {
    incr base_cells
  }
}
set spent 0
set earlier [eco_changes $base $start]
foreach kind {inserted resized vt_swapped moved removed} {
  incr spent [llength [dict get $earlier $kind]]
}
set budget [expr {int(floor($change_limit_pct / 100.0 * $base_cells)) - $spent}]
set earlier_changed {}
foreach kind {inserted resized vt_swapped moved} {
  foreach name [dict get $earlier $kind] {
    dict set earlier_changed $name 1
  }
}
set standard_cells 0
set slvt_cells 0
dict for {name entry} $start {
  if {[lindex $entry 1] eq "macro"} continue
  incr standard_cells
  if {[lindex [eco_cell_vt [lindex $entry 0]] 1] eq $fast_tag} {
    incr slvt_cells
  }
}
set slvt_room [expr {int(floor($slvt_limit_pct / 100.0 * $standard_cells)) - $slvt_cells}]
puts "eco round $round: $spent of $base_cells base cells changed before, $budget changes left, room for $slvt_room SLVT cells"

# the tree, registers and macros stay as they are
set fixed {}
dict for {name entry} $start {
  if {[lindex $entry 1] ne "cell"} {
    dict set fixed $name 1
  }
}

# extracted parasitics of the input, read again after the constraints because their loads come later
set ::clock_tree_built 1
set spef $::env(ECO_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_constraints $project/constraints/func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set clock_period [get_property [get_clocks core_clk] period]
if {abs($clock_period - $core_period) > 0.01} {
  error "core_clk has a period of $clock_period ps, expected $core_period"
}
puts "before the round, $core_period ps:"
report_worst_slack -max
report_tns
report_worst_slack -min

set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
global_route -start_incremental

proc is_port {pin} {
  sta::Pin_is_top_level_port $pin
}

proc instance_of {pin} {
  sta::get_full_name [$pin instance]
}

# a path as plain data, taken before any other query, since a later search frees the path objects
proc path_record {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  dict create start [get_property $path_end startpoint] end [get_property $path_end endpoint] \
    slack [get_property $path_end slack] points $points
}

proc worst_paths {args} {
  lmap path_end [find_timing_paths {*}$args] {path_record $path_end}
}

# the stages of a path: each driver with its cell delay, the wire to the next pin, slew and fanout
proc path_stages {path} {
  set points [dict get $path points]
  set stages {}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] pin arrival
    set port [is_port $pin]
    set driver [expr {$port ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
    if {!$driver} continue
    lassign [lindex $points [expr {$index + 1}]] load load_arrival
    set cell_delay 0.0
    set name [get_full_name $pin]
    if {$port} {
      set fanout 0
      foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr fanout
        }
      }
    } else {
      set name [instance_of $pin]
      if {$index > 0} {
        lassign [lindex $points [expr {$index - 1}]] input input_arrival
        set cell_delay [expr {$arrival - $input_arrival}]
      }
      set net [get_nets -of_objects $pin]
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    lappend stages [dict create name $name port $port pin $pin load $load cell_delay $cell_delay \
      wire_delay [expr {$load_arrival - $arrival}] slew [get_property $pin slew_max] fanout $fanout]
  }
  return $stages
}

proc stage_master {stage} {
  if {[dict get $stage port]} {
    return ""
  }
  get_property [get_cells [dict get $stage name]] ref_name
}

# what each stage shows; a cell of the slower threshold voltage counts where the fast one exists
proc stage_causes {stage} {
  global long_wire_delay weak_driver_slew fast_tag fixed
  set causes {}
  if {[dict get $stage wire_delay] >= $long_wire_delay} {
    lappend causes "long wire"
  }
  if {[dict get $stage port] || [dict exists $fixed [dict get $stage name]]} {
    return $causes
  }
  if {[dict get $stage slew] >= $weak_driver_slew} {
    lappend causes "weak driver"
  }
  lassign [eco_cell_vt [stage_master $stage]] family vt
  if {$vt ne $fast_tag && [llength [get_lib_cells -quiet */${family}_ASAP7_75t_$fast_tag]]} {
    lappend causes "high-Vt cell"
  }
  return $causes
}

proc describe_path {path} {
  set start [dict get $path start]
  set end [dict get $path end]
  set kinds {}
  if {[is_port $start] || [is_port $end]} {
    lappend kinds "port path"
  }
  set stages [path_stages $path]
  set cells 0.0
  set wires 0.0
  foreach stage $stages {
    set cells [expr {$cells + [dict get $stage cell_delay]}]
    set wires [expr {$wires + [dict get $stage wire_delay]}]
  }
  puts [format "path to %s from %s: slack %.1f ps, %d stages, cells %.1f ps, wires %.1f ps%s" [get_full_name $end] \
    [get_full_name $start] [dict get $path slack] [llength $stages] $cells $wires \
    [expr {[llength $kinds] ? ", [join $kinds {, }]" : ""}]]
  foreach stage $stages {
    set causes [stage_causes $stage]
    if {![llength $causes]} continue
    puts [format "  %-40s %-24s cell %5.1f wire %5.1f slew %5.1f fanout %2d: %s" [dict get $stage name] \
      [stage_master $stage] [dict get $stage cell_delay] [dict get $stage wire_delay] [dict get $stage slew] \
      [dict get $stage fanout] [join $causes ", "]]
  }
}

# sizes of the same function, pins and threshold voltage that drive harder, smallest first; the cells are
# matched by name, since the kit names every size of a function alike
set dont_use $::env(DONT_USE_CELLS)
proc usable {master} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

proc larger_sizes {master} {
  lassign [eco_cell_vt $master] family vt
  if {![regexp {^(.*?)x[0-9]} $family -> kind]} {
    return {}
  }
  set library_cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $library_cell area]
  set ports [lsort [lmap port [get_lib_pins -of_objects $library_cell] {get_name $port}]]
  set found {}
  foreach other [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $other]
    if {[dict exists $found $name] || ![usable $name]} continue
    if {![regexp {^(.*?)x[0-9]} [lindex [eco_cell_vt $name] 0] -> other_kind] || $other_kind ne $kind} continue
    if {[lsort [lmap port [get_lib_pins -of_objects $other] {get_name $port}]] ne $ports} continue
    if {[get_property $other area] > $area} {
      dict set found $name [get_property $other area]
    }
  }
  return [lrange [lmap {name area} [lsort -real -stride 2 -index 1 $found] {set name}] 0 2]
}

# pins whose worst paths a change of the instance can move: its own and the drivers of its inputs
proc watched_pins {instance} {
  set pins [get_pins -of_objects [get_cells $instance]]
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

proc slacks {pins} {
  lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}
}

# no watched pin may fall below its slack before or below the margin, whichever is lower
proc still_clean {pins before} {
  global setup_margin hold_margin
  foreach pin $pins was $before {
    lassign $was setup hold
    if {[get_property $pin slack_max] < min($setup, $setup_margin) - 0.01} {
      return 0
    }
    if {[get_property $pin slack_min] < min($hold, $hold_margin) - 0.01} {
      return 0
    }
  }
  return 1
}

# a buffer of the given loads at the given place; the wires of both nets are taken as lumped capacitance
# from their half perimeter, since the extracted parasitics of the split net are gone
proc wire_load {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set_load [expr {0.173 * $length}] $net
}

set buffer_count 0
proc add_buffer {size net loads x y} {
  global round buffer_tag buffer_count
  incr buffer_count
  set buffer [insert_buffer -buffer_cell BUF${size}_ASAP7_75t_$buffer_tag -net [get_full_name $net] -load_pins $loads \
    -location [list $x $y] -buffer_name eco${round}_buffer_$buffer_count -net_name eco${round}_net_$buffer_count]
  set name [get_full_name $buffer]
  wire_load $net
  wire_load [get_nets -of_objects [get_pins $name/Y]]
  return $name
}

proc remove_buffer {name net} {
  set output [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    disconnect_pin [get_full_name $output] $pin_name
    connect_pin [get_full_name $net] $pin_name
  }
  disconnect_pin [get_full_name $net] $name/A
  delete_instance $name
  delete_net [get_full_name $output]
  wire_load $net
}

proc pin_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# moves on one stage: faster threshold voltage and larger sizes for a weak or slow cell; for a long wire a
# repeater halfway to the critical load, which takes the loads nearer to it than to the driver; for a driver
# of many loads a buffer that takes all loads but the critical one
proc stage_moves {stage} {
  global fixed fast_tag slvt_room
  set moves {}
  set causes [stage_causes $stage]
  if {![dict get $stage port] && ![dict exists $fixed [dict get $stage name]]} {
    set master [stage_master $stage]
    lassign [eco_cell_vt $master] family vt
    if {"high-Vt cell" in $causes && $slvt_room > 0} {
      lappend moves [list swap ${family}_ASAP7_75t_$fast_tag "high-Vt cell"]
    }
    foreach size [larger_sizes $master] {
      lappend moves [list swap $size [expr {"weak driver" in $causes ? "weak driver" : "slow cell"}]]
    }
  }
  if {[dict get $stage port]} {
    return $moves
  }
  set driver [dict get $stage pin]
  set load [dict get $stage load]
  if {[[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK"} {
    return $moves
  }
  if {"long wire" in $causes && ![is_port $load]} {
    lassign [pin_place $driver] driver_x driver_y
    lassign [pin_place $load] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    set far {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lassign [pin_place $pin] pin_x pin_y
      if {abs($pin_x - $load_x) + abs($pin_y - $load_y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
        lappend far [get_full_name $pin]
      }
    }
    lappend moves [list buffer $far $x $y "long wire"]
  }
  if {[dict get $stage fanout] >= 4} {
    set others {}
    set x 0.0
    set y 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $load]} continue
      lassign [pin_place $pin] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend others [get_full_name $pin]
    }
    if {[llength $others] >= 2} {
      set count [llength $others]
      lappend moves [list buffer $others [expr {$x / $count}] [expr {$y / $count}] \
        [expr {"weak driver" in $causes ? "weak driver" : "fanout"}]]
    }
  }
  return $moves
}

# one move applied, with what undoes it and the pins to watch
proc apply_move {stage move} {
  set instance [dict get $stage name]
  if {[lindex $move 0] eq "swap"} {
    set old [stage_master $stage]
    set pins [watched_pins $instance]
    set before [slacks $pins]
    replace_cell $instance [lindex $move 1]
    return [list $pins $before [list replace_cell $instance $old] "$instance $old to [lindex $move 1]"]
  }
  lassign $move kind loads x y
  set net [get_nets -of_objects [dict get $stage pin]]
  set pins [list [dict get $stage pin]]
  set before [slacks $pins]
  set name [add_buffer x4 $net $loads $x $y]
  lappend pins [get_pins $name/Y]
  lappend before [list 1e30 1e30]
  return [list $pins $before [list remove_buffer $name $net] "$name on [get_full_name $net] for [llength $loads] loads"]
}

# setup: the worst path to each endpoint below the margin, its causes, and the best move on it until the
# endpoint meets the margin
set changed {}
set moves_file [open $round_dir/moves.txt w]
set endpoints {}
puts "worst paths:"
set described {}
foreach path [lrange [worst_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
  describe_path $path
  dict set described [get_full_name [dict get $path end]] 1
}
puts "paths below the setup margin of $setup_margin ps:"
foreach path [worst_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin \
  -sort_by_slack] {
  if {![dict exists $described [get_full_name [dict get $path end]]]} {
    describe_path $path
  }
  lappend endpoints [dict get $path end]
}
puts "[llength $endpoints] endpoints below the setup margin"
foreach endpoint $endpoints {
  set start_slack [get_property $endpoint slack_max]
  for {set move_count 0} {$move_count < $moves_per_endpoint && $budget > 0} {incr move_count} {
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_margin} break
    set path [lindex [worst_paths -to $endpoint -path_delay max] 0]
    set best {}
    set best_gain $least_gain
    set stages [path_stages $path]
    set buffers {}
    foreach stage $stages {
      foreach move [stage_moves $stage] {
        if {[lindex $move 0] eq "buffer"} {
          lappend buffers [list $stage $move]
          continue
        }
        lassign [apply_move $stage $move] pins before undo
        set gain [expr {[get_property $endpoint slack_max] - $slack}]
        set clean [still_clean $pins $before]
        {*}$undo
        if {$clean && $gain > $best_gain} {
          set best [list $stage $move]
          set best_gain $gain
        }
      }
    }

    # a buffer is tried on a long wire, or where no swap helps, since a trial leaves its nets with estimates
    foreach entry $buffers {
      lassign $entry stage move
      if {[lindex $move end] ne "long wire" && [llength $best]} continue
      lassign [apply_move $stage $move] pins before undo
      set gain [expr {[get_property $endpoint slack_max] - $slack}]
      set clean [still_clean $pins $before]
      {*}$undo
      if {$clean && $gain > $best_gain} {
        set best [list $stage $move]
        set best_gain $gain
      }
    }
    if {![llength $best]} break
    lassign $best stage move
    lassign [apply_move $stage $move] pins before undo text
    set cause [lindex $move end]
    if {[lindex $move 0] eq "swap"} {
      if {![dict exists $changed [dict get $stage name]] && ![dict exists $earlier_changed [dict get $stage name]]} {
        incr budget -1
      }
      dict set changed [dict get $stage name] 1
      if {[lindex [eco_cell_vt [lindex $move 1]] 1] eq $fast_tag} {
        incr slvt_room -1
      }
    } else {
      incr budget -1
      dict set changed [lindex $text 0] 1
    }
    puts $moves_file [format "%s\t%s\t%.1f\t%s" [get_full_name $endpoint] $cause $best_gain $text]
  }
  puts [format "endpoint %s: %.1f ps to %.1f ps" [get_full_name $endpoint] $start_slack \
    [get_property $endpoint slack_max]]
}

# hold: a buffer ahead of each endpoint that misses at FF alone (eco/hold_misses.tcl), while its setup keeps
# the margin; this session holds both corners, which mixes the divided clock's latencies
set channel [open $::env(ECO_HOLD_MISSES)]
set hold_misses [split [string trim [read $channel]] \n]
close $channel
set hold_buffers 0
foreach path [worst_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack] {
  set endpoint [dict get $path end]
  if {[get_full_name $endpoint] ni $hold_misses} {
    puts "hold: [get_full_name $endpoint] misses by [get_property $endpoint slack_min] ps only with both corners, left"
    continue
  }
  if {[is_port $endpoint]} {
    puts "hold: [get_full_name $endpoint] misses by [get_property $endpoint slack_min] ps at a port, left"
    continue
  }
  describe_path $path
  set net [get_nets -of_objects $endpoint]
  lassign [pin_place $endpoint] x y
  while {[get_property $endpoint slack_min] < 0 && $budget > 0} {
    set hold [get_property $endpoint slack_min]
    set name [add_buffer x2 $net [list [get_full_name $endpoint]] $x $y]
    if {[get_property $endpoint slack_max] < $setup_margin || [get_property $endpoint slack_min] <= $hold} {
      remove_buffer $name $net
      break
    }
    incr budget -1
    incr hold_buffers
    dict set changed $name 1
    puts $moves_file [format "%s\tshort path\t%.1f\t%s on %s" [get_full_name $endpoint] \
      [expr {[get_property $endpoint slack_min] - $hold}] $name [get_full_name $net]]
    set net [get_nets -of_objects $endpoint]
  }
}
close $moves_file
puts "eco round $round: [dict size $changed] instances changed or added, $hold_buffers of them for hold, $budget changes left"
puts "after the changes, estimated where nets were split:"
report_worst_slack -max
report_tns
report_worst_slack -min

# only changed and new cells move; the rest is locked around legalization
if {[dict size $changed]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the nets whose pins moved or changed shape; a swap of threshold voltage alone keeps the pins
  set routed_again 0
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start $name]} {
      set was [dict get $start $name]
      if {[lindex [eco_cell_vt [lindex $was 0]] 0] eq [lindex [eco_cell_vt [lindex $now 0]] 0]
        && [lrange $was 2 4] eq [lrange $now 1 3]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr routed_again
    }
  }
  puts "eco round $round: $routed_again nets routed again"
  global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt
  detailed_route -output_drc $round_dir/drc.rpt -droute_end_iter 64 -verbose 1

  # fill in the threshold voltage of each library
  set fillers {}
  foreach vt $library_vts {
    set tag [string map {VT {}} $vt]
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  }
  filler_placement $fillers
} else {
  global_route -end_incremental
}
check_placement -verbose
check_supplies

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
write_verilog $::env(ECO_OUTPUT).v
