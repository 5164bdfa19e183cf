source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage global_route
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]

detailed_route -output_drc $flow_dir/detail_route/drc.rpt -droute_end_iter 64 -verbose 1

# antennas, with a route of the repaired nets after each round
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $flow_dir/detail_route/drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
write_db $flow_dir/detail_route/detail_route.odb
