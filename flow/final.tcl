source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage eco
set vt_tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]

# filler in every gap; decaps are left out, since cells added after routing can break spacing to its wires
filler_placement [list FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag]
global_connect
check_placement -verbose
check_supplies

# database and DEF first, since parasitic extraction drops the router's patches
write_db $flow_dir/final/final.odb
write_def $flow_dir/final/final.def
write_verilog $flow_dir/final/final.v
