source $::env(PROJECT_ROOT)/flow/setup.tcl

# functional hold at the fast corner alone, for the round: with both corners in one session the divided
# clock's early latency comes from FF and its late one from SS, and core to AXI paths show misses of up to
# 50 ps that neither corner has
set core_period $::env(ECO_PERIOD)
read_technology
read_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_constraints $project/constraints/func.sdc
read_spef $::env(CHECK_SPEF)
if {$corner ne "FF"} {
  error "hold misses are taken at FF, the session has $corner"
}

set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  lappend misses [get_full_name [$path pin]]
}
report_worst_slack -min
puts "hold misses at FF alone: [llength $misses]"
set channel [open $::env(CHECK_OUTPUT) w]
puts $channel [join [lsort -unique $misses] \n]
close $channel
