source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage leakage

# filler in every gap, in the threshold voltage of its neighbours; decaps are left out, since cells added
# after routing can break spacing to its wires
set fillers {}
foreach vt $library_vts {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# database and DEF first, since parasitic extraction drops the router's patches
write_db $flow_dir/final/final.odb
write_def $flow_dir/final/final.def
write_verilog $flow_dir/final/final.v
