source $::env(PROJECT_ROOT)/flow/setup.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set mode $::env(CHECK_MODE)
set core_period $::env(ECO_PERIOD)
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

read_technology
read_libraries
read_db $database
set ::clock_tree_built 1
read_spef $spef
read_constraints $project/constraints/$mode.sdc
read_spef $spef
if {$mode eq "func" && abs([get_property [get_clocks core_clk] period] - $core_period) > 0.01} {
  error "core_clk has a period of [get_property [get_clocks core_clk] period] ps, expected $core_period"
}

# figures
proc figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "$name could not be computed: $value"
  }
  puts [format "%s %.2f" $name $value]
}
figure setup_wns_ps [worst_slack -max]
figure setup_tns_ps [total_negative_slack -max]
figure hold_wns_ps [worst_slack -min]
figure hold_tns_ps [total_negative_slack -min]

# worst endpoints and paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
