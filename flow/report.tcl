source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage scan
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
read_constraints $project/constraints/func.sdc
set_rc
estimate_parasitics -placement

# summary
report_worst_slack -max
report_tns
report_worst_slack -min

# worst endpoints by group
puts "== register to register"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 5
puts "== from memories"
set memory_outputs [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] \
  -filter "direction == output"]
report_checks -from $memory_outputs -format end -group_path_count 3
puts "== from inputs"
report_checks -from [all_inputs] -format end -group_path_count 3
puts "== to outputs"
report_checks -to [all_outputs] -format end -group_path_count 3
puts "== worst path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
