source $::env(PROJECT_ROOT)/flow/setup.tcl
set core_period 1000
read_technology
read_libraries
read_db $::env(HOLD_FAULT_SOURCE)
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
read_spef $::env(HOLD_FAULT_SPEF)

# an unneeded hold cell in front of the worst setup path's endpoint, named like the repair's cells (insert_buffer adds digits)
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set endpoint [get_property $path endpoint]
set net [get_nets -of_objects $endpoint]
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins $endpoint -buffer_name hold999999
puts "hold999999 put in front of [get_full_name $endpoint]"
write_db $::env(HOLD_FAULT_OUTPUT)
