set core_period $::env(ECO_PERIOD)

# the base's views at the revision's period; the scan constraints are written in a session of their own
if {$::env(VIEWS) ne "scan"} {
  source $::env(PROJECT_ROOT)/flow/views.tcl
} else {
  source $::env(PROJECT_ROOT)/flow/setup.tcl
  read_stage $::env(HANDOFF_STAGE)
  set design [[ord::get_db_block] getName]
  set ::clock_tree_built 1
  read_spef $flow_dir/views/${design}_SS.spef
  read_constraints $project/constraints/scan.sdc
  write_sdc -no_timestamp $flow_dir/views/${design}_scan.sdc
}
