source $::env(PROJECT_ROOT)/flow/setup.tcl
read_technology
read_libraries_both
read_db $flow_dir/detail_route/detail_route.odb
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_rc
set_flow_dont_use
set block [ord::get_db_block]

# parasitics of the routed wires, the same for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco/routed.spef
read_spef -corner SS $flow_dir/eco/routed.spef
read_spef -corner FF $flow_dir/eco/routed.spef
report_worst_slack -max
report_worst_slack -min

# cells as routed, so that only new and resized cells move and only their nets are routed again
set routed_master {}
foreach inst [$block getInsts] {
  dict set routed_master [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repairs, with scan_en free so that shift paths keep their hold margin
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# nets of new and changed cells lose their wires
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $routed_master $name] && [dict get $routed_master $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/eco/congestion.rpt

set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
detailed_route -output_drc $flow_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
check_supplies
write_db $flow_dir/eco/eco.odb
