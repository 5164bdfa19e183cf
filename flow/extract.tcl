source $::env(PROJECT_ROOT)/flow/setup.tcl
read_technology
read_db $::env(FLOW_INPUT)

# a session of its own, since extraction drops the router's patches from the database in memory
extract_routed
write_spef $::env(FLOW_OUTPUT)
