source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage hold
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_rc
set_flow_dont_use

# layers: signals on M2 to M7, the clock tree on M4 and up, as its estimate assumed
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment

# global route; remaining overflow stops the flow here
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/global_route/congestion.rpt -verbose

# repair against global-route parasitics, then route the changes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route/congestion_repair.rpt

# antennas
repair_antennas -iterations 3
check_antennas

check_placement -verbose
check_supplies
check_constraints
estimate_parasitics -global_routing
write_timing_report $flow_dir/global_route/timing.rpt
write_db $flow_dir/global_route/global_route.odb
