source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/flow/clock_tree.tcl
read_stage scan
set block [ord::get_db_block]
set db [ord::get_db]
set vt_tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set clock_tag [string map {VT {}} $::env(CLOCK_VT)]
set clock_buffer BUFx12_ASAP7_75t_$clock_tag
if {[$db findMaster $clock_buffer] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${clock_tag}_1x_220121a.lef
}
read_constraints $project/constraints/func.sdc
set_rc
set_flow_dont_use
unset_dont_use [get_lib_cells $clock_buffer]

# the platform estimates clock wires as M2 and M3; the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# clock gates in the clock threshold voltage, like the buffers; at the slow corner this takes about 40 ps off
# the insertion delay, which the low threshold voltage alone would leave just under its limit
foreach inst [masters_matching ICGx1_ASAP7_75t_*] {
  replace_cell [plain_name $inst] ICGx1_ASAP7_75t_$clock_tag
}

# clock pins kept off the tree builder
# the builder would put the memories on a tree of their own, clocked well before their registers, so they
# join the register tree once it is built
set memory_pins {}
foreach inst [concat [masters_matching $deskew_memory] [masters_matching $histogram_memory]] {
  lappend memory_pins [$inst findITerm clk]
}

# the divider register and the scan mux's clock input are tapped from the core tree after it is built, at
# the depth that brings the axi registers level with the core registers
set divider [instances_matching u_clk_div/div_q*]
set divider_buffer [instances_matching u_clk_div/u_axi_clk_buf]
set scan_mux [[driver_iterm [[$divider_buffer findITerm A] getNet]] getInst]
set clock_net [[$block findBTerm clk] getNet]
set root_pins {}
set divider_path [list $divider $scan_mux $divider_buffer]
set divider_output [[$divider findITerm QN] getNet]
foreach iterm [concat [$divider getITerms] [$scan_mux getITerms]] {
  set net [$iterm getNet]
  if {$net eq $clock_net} {
    lappend root_pins $iterm
  } elseif {[$iterm getInst] eq $scan_mux && [$iterm isInputSignal] && $net ne "NULL"} {

    # the gate between the divider and the mux, not the scan_mode buffer
    set driver [cell_driving $net]
    if {$driver eq ""} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $divider_output} {
        lappend divider_path $driver
      }
    }
  }
}
if {[llength $divider_path] != 4} {
  error "expected the divider, one select gate, the scan mux and the buffer, found [llength $divider_path] cells"
}
if {[llength $root_pins] != 2} {
  error "expected the divider clock pin and one scan mux input on clk, found [llength $root_pins]"
}
foreach iterm [concat $memory_pins $root_pins] {
  $iterm disconnect
}

# the divider path is part of the axi clock's insertion delay, so its cells come in the clock threshold
# voltage, with a stronger select and buffer
foreach inst $divider_path {
  set master [[$inst getMaster] getName]
  set master [string map [list AO21x1 AO21x2 BUFx4 BUFx12 _ASAP7_75t_$vt_tag _ASAP7_75t_$clock_tag] $master]
  replace_cell [plain_name $inst] $master
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_dont_use [get_lib_cells $clock_buffer]

# memories
# each memory clock pin (25 fF) gets a clock buffer of its own beside the macro, fed from the net two levels
# above the nearest register leaf, which clocks the memory about one buffer ahead of its registers: the macros
# hold their inputs 50 ps after the clock, and the earlier clock takes most of that hold repair off their
# inputs while giving the read path the same time more; hung on a tree net directly, two memories and their
# long wires slowed the net's other leaves by up to 50 ps and clocked the memories up to 60 ps late
set_propagated_clock [all_clocks]
set core_buffers [tree_buffers $clock_net]
set leaf_nets {}
foreach inst $core_buffers {
  set net [[output_iterm $inst] getNet]
  if {[drives_registers $net]} {
    lappend leaf_nets $net
  }
}
set memory_index 0
foreach iterm $memory_pins {
  set nearest [nearest_net $leaf_nets [$iterm getBBox]]
  set parent [[[[driver_iterm $nearest] getInst] findITerm A] getNet]
  set feed [[[[driver_iterm $parent] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] memory_clock_buffer_$memory_index]
  set net [odb::dbNet_create $block memory_clock_$memory_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [box_center [$iterm getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [plain_name [$iterm getInst]]/clk on [$buffer getName] from [$feed getName]"
  incr memory_index
}
global_connect

# branches at the ends of the spread
# the tree builder balances each gated branch on its own and leaves some register leaves early, so the clock
# gates and the leaf buffers whose registers come early get a buffer ahead of their clock input, and gates
# whose registers come late move one level up the tree, a step a round, as far as the other end allows
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_register_clock $iterm]} {
          lappend pins $iterm
        } elseif {[is_clock_buffer [$iterm getInst]]} {
          set output [[output_iterm [$iterm getInst]] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc leaf_registers {buffer} {
  set pins {}
  foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
    if {[is_register_clock $iterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc arrival_range {pins} {
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [pin_arrival $iterm]
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# branches: clock gates by their clock pin, register leaves by their buffer's input
set branches {}
foreach gate [masters_matching ICGx1_ASAP7_75t_*] {
  lappend branches [list $gate CLK gate]
}
foreach net $leaf_nets {
  lappend branches [list [[driver_iterm $net] getInst] A leaf]
}

set skew_goal 50.0
set step_delay 20.0
set direction {}
unset_dont_use [get_lib_cells $clock_buffer]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set register_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]

    # core registers only: until the divider is tapped below, the axi registers count from the divided clock's
    # buffer and the divider has no clock
    set master [get_property $inst ref_name]
    set clocks [get_property $pin clocks]
    if {![string match fakeram* $master] && ![string match ICG* $master] && [llength $clocks] == 1
        && [get_name $clocks] eq "core_clk" && [get_full_name $inst] ne [string map {\\ {}} [$divider getName]]
        && [string is double -strict $arrival] && $arrival > 0 && $arrival < 1e6} {
      lappend register_arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set register_arrivals [lsort -real -index 0 $register_arrivals]
  lassign [lindex $register_arrivals 0] earliest earliest_pin
  lassign [lindex $register_arrivals end] latest latest_pin
  puts [format "cts: round %d, registers %.1f ps (%s) to %.1f ps (%s)" $round $earliest $earliest_pin $latest \
    $latest_pin]
  if {$latest - $earliest <= $skew_goal} break
  set delays {}
  set moves {}
  foreach branch $branches {
    lassign $branch inst input_pin kind
    set pins [expr {$kind eq "gate" ? [gate_registers $inst] : [leaf_registers $inst]}]
    if {![llength $pins]} continue
    lassign [arrival_range $pins] branch_earliest branch_latest
    set name [plain_name $inst]

    # each branch moves one way only
    if {$branch_earliest < $latest - $skew_goal && $branch_latest + $step_delay <= $latest
        && ![dict exists $direction $name moved]} {
      lappend delays [list $inst $input_pin $branch_earliest $branch_latest]
      dict set direction $name delayed 1
    } elseif {$kind eq "gate" && $branch_latest > $earliest + $skew_goal
        && ![dict exists $direction $name delayed]} {

      # one level up the register tree, if that gains no more than the early end allows
      set clock_pin [$inst findITerm CLK]
      set driver [cell_driving [$clock_pin getNet]]
      if {$driver eq "" || ![is_clock_buffer $driver]} continue
      set parent [[$driver findITerm A] getNet]
      set parent_driver [cell_driving $parent]

      # not onto the root's delay buffers, whose load sets the arrival of every branch below them
      if {$parent_driver eq "" || ![is_clock_buffer $parent_driver]
          || ![string match clknet_* [$parent getName]]} continue
      set gain [expr {[pin_arrival [output_iterm $driver]] - [pin_arrival [output_iterm $parent_driver]]}]
      if {$branch_earliest - $gain >= $earliest} {
        lappend moves [list $inst $parent $branch_earliest $branch_latest $gain]
        dict set direction $name moved 1
      }
    }
  }

  # buffers first, then the moves, whose connections the parasitics see only in the next round
  set index 0
  foreach entry $delays {
    lassign $entry inst input_pin branch_earliest branch_latest
    set name [plain_name $inst]
    set input [get_full_name [get_nets -of_objects [get_pins $name/$input_pin]]]
    lassign [box_center [[$inst findITerm $input_pin] getBBox]] x y
    insert_buffer -buffer_cell $clock_buffer -net $input -load_pins [get_pins $name/$input_pin] \
      -location [list [microns $x] [microns $y]] -buffer_name branch_delay_${round}_$index \
      -net_name branch_delay_${round}_$index
    puts [format "cts: %s registers %.1f to %.1f ps, buffer added" $name $branch_earliest $branch_latest]
    incr index
  }
  foreach entry $moves {
    lassign $entry gate parent branch_earliest branch_latest gain
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "cts: %s registers %.1f to %.1f ps, moved to %s, %.1f ps earlier" [plain_name $gate] \
      $branch_earliest $branch_latest [$parent getName] $gain]
  }
  set changed [expr {[llength $delays] + [llength $moves]}]
  if {!$changed} break
}
set_dont_use [get_lib_cells $clock_buffer]

# the divider path moves to the root of the axi tree, so that its buffer drives a short net; the divider
# register's own data loads go behind a buffer, so that only the select gate loads its output
set axi_root [lindex [tree_buffers [[$divider_buffer findITerm Y] getNet]] 0]
set output_net [[$divider findITerm QN] getNet]
set data_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt_tag] divider_data_buffer]
set data_net [odb::dbNet_create $block divider_data]
foreach iterm [$output_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $divider_path} {
    $iterm disconnect
    $iterm connect $data_net
  }
}
[$data_buffer findITerm A] connect $output_net
[$data_buffer findITerm Y] connect $data_net
lappend divider_path $data_buffer
foreach inst $divider_path {
  $inst setLocation {*}[$axi_root getLocation]
  $inst setPlacementStatus PLACED
}

# divider tap: the earliest net of the tree gives the delay of the divider path and the axi tree beyond it;
# of the nets whose arrival comes near making up the difference to the core registers, the one that
# levels the two means best is kept
set candidates {}
foreach inst $core_buffers {
  set iterm [output_iterm $inst]
  lappend candidates [list [pin_arrival $iterm] [$iterm getNet]]
}
set candidates [lsort -real -index 0 $candidates]

proc tap_divider {net} {
  global root_pins
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  expr {[mean_clock_arrival axi_clk] - [mean_clock_arrival core_clk]}
}

set core_latency [mean_clock_arrival core_clk]
set difference [tap_divider [lindex $candidates 0 1]]
set wanted [expr {[lindex $candidates 0 0] - $difference}]
puts [format "cts: core %.1f ps, axi %.1f ps later from the earliest net, tap wanted at %.1f ps" \
  $core_latency $difference $wanted]

set ranked {}
foreach candidate $candidates {
  lappend ranked [list [expr {abs([lindex $candidate 0] - $wanted)}] {*}$candidate]
}
set best_tap ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
  lassign $entry tap_distance tap_arrival tap_net
  set difference [tap_divider $tap_net]
  puts [format "cts: tap %s at %.1f ps leaves axi %.1f ps from core" [$tap_net getName] $tap_arrival $difference]
  if {$best_tap eq "" || abs($difference) < abs($best_difference)} {
    set best_tap $tap_net
    set best_difference $difference
  }
}
tap_divider $best_tap
puts [format "cts: divider tapped on %s; core %.1f ps, axi %.1f ps" [$best_tap getName] \
  [mean_clock_arrival core_clk] [mean_clock_arrival axi_clk]]
report_clock_skew
write_db $flow_dir/cts/tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup at this corner; hold follows at both corners in a stage of its own
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

detailed_placement
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
write_timing_report $flow_dir/cts/timing.rpt
report_clock_skew > $flow_dir/cts/skew.rpt
write_db $flow_dir/cts/cts.odb
