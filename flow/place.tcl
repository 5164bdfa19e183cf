source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/flow/spares.tcl
read_stage tap
read_constraints $project/constraints/func.sdc
check_constraints

set_rc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_flow_dont_use

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# spare cells in the whitespace, fixed before legalization
insert_spares
check_constraints

# placed timing at the slow corner
estimate_parasitics -placement
write_timing_report $flow_dir/place/timing.rpt
write_db $flow_dir/place/place.odb
