source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage scan
read_constraints $project/constraints/scan.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave the gated registers
# unclocked here, so scan_en is left free in this session and timed as an input
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}$scan_arrival [get_ports scan_en]
set_input_delay -max [expr {0.40 * $scan_period}] {*}$scan_arrival [get_ports scan_en]
check_constraints

set_rc
estimate_parasitics -placement
write_timing_report $flow_dir/scan/timing_scan.rpt
