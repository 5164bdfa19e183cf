source $::env(PROJECT_ROOT)/flow/setup.tcl

# two sessions, since a session holds one mode's constraints: functional repairs on the routed database,
# then hold on the shift paths in scan mode, which routes the changes of both
set step $::env(ECO_STEP)
if {$step ni {func scan}} {
  error "ECO_STEP is $step, expected func or scan"
}
read_technology
read_libraries_both
if {$step eq "func"} {
  read_db $flow_dir/detail_route/detail_route.odb
} else {
  read_db $flow_dir/eco/eco_func.odb
}
set ::clock_tree_built 1
read_constraints $project/constraints/$step.sdc
set_rc
set_flow_dont_use
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own, the same for both corners; cells
# added by the functional step have no wires yet and are timed without them in the scan step
read_spef -corner SS $flow_dir/eco/routed.spef
read_spef -corner FF $flow_dir/eco/routed.spef
report_worst_slack -max
report_worst_slack -min

# cells as routed, so that only new and resized cells move
set routed_master {}
foreach inst [$block getInsts] {
  dict set routed_master [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# hold margin for the difference between this extraction and sign-off's
set hold_margin 10

if {$step eq "func"} {
  # repairs, with scan_en free so that shift paths keep their hold margin, and scan_mode free as well so
  # that repair_design, which passes over a net under case analysis, buffers its long net
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift paths only: scan_en is left free so that the clock gates pass their edges in the timer, and the
  # flops' data inputs, which capture in functional mode and were repaired there, are left out of hold here
  unset_case_analysis [get_ports scan_en]
  set_input_delay -min 0 {*}$scan_arrival [get_ports scan_en]
  set_input_delay -max [expr {0.40 * $scan_period}] {*}$scan_arrival [get_ports scan_en]
  set data_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    lappend data_pins [get_pins "[get_full_name $cell]/D"]
  }
  if {![llength $data_pins]} {
    error "no scan flop data inputs found"
  }
  set_false_path -hold -to $data_pins
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}
detailed_placement

# new and changed cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $routed_master $name] || [dict get $routed_master $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $step, $changed cells new or changed"
check_placement -verbose
check_supplies

# the functional step hands its count on; the scan step routes the changes of both
if {$step eq "func"} {
  set channel [open $flow_dir/eco/func_changed.txt w]
  puts $channel $changed
  close $channel
  write_db $flow_dir/eco/eco_func.odb
} else {
  set channel [open $flow_dir/eco/func_changed.txt]
  incr changed [string trim [read $channel]]
  close $channel

  # the signal nets are routed again in full: on this design the router's incremental passes left hundreds
  # of violations around the new cells, which a full route clears
  if {$changed} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
    set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
    global_route -congestion_iterations 100 -congestion_report_file $flow_dir/eco/congestion.rpt
    detailed_route -output_drc $flow_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas
  }
  check_placement -verbose
  write_db $flow_dir/eco/eco.odb
}
