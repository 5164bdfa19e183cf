source $::env(PROJECT_ROOT)/flow/setup.tcl
read_technology
read_db $::env(FLOW_INPUT)

# a session of its own, since extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
