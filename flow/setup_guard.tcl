source $::env(PROJECT_ROOT)/flow/setup.tcl
read_technology
read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_rc
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# nets on functional paths with less setup slack at the slow corner than the hold cell's own delay there and a
# margin; the hold sessions leave them alone, since a scan-mode session times functional paths against the
# shift period and a fast session sees only fast setup
set guard_slack 125
# an input port's own net counts with its buffer, since a hold cell there delays every path from the port
# where the branch that needs it would do
set nets {}
foreach pin [get_pins -filter "direction==output" */*] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $guard_slack} {
    lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
}
set nets [lsort -unique $nets]
puts "setup guard: [llength $nets] nets below $guard_slack ps of setup slack"
set channel [open $::env(FLOW_OUTPUT) w]
puts $channel [join $nets \n]
close $channel
