source $::env(PROJECT_ROOT)/flow/setup.tcl

foreach name {POWER_DB POWER_SPEF POWER_VCD POWER_SCOPE POWER_TABLE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_VCD)] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

read_libraries
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# the 1.0 GHz revision is timed at its own period
if {[info exists ::env(POWER_PERIOD)]} {
  set ::core_period $::env(POWER_PERIOD)
}
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_propagated_clock [all_clocks]

utl::teeStringBegin
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set log [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $log -> annotated] || $annotated == 0} {
  error "read_vcd annotated no pin from $::env(POWER_VCD) under $::env(POWER_SCOPE)"
}

# every connected signal pin of a cell with a Liberty view must take its activity from the trace, or the
# power rests on the timer's default activity
set pins 0
set missing {}
set origins {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "vcd"} {
      lappend missing [get_full_name $pin]
    }
  }
}
puts "locked_power: activity origins $origins, first others: [lrange $missing 0 4]"
set share [expr {100.0 * ($pins - [llength $missing]) / $pins}]
puts [format "locked_power: %d of %d pins annotated (%.2f%%)" [expr {$pins - [llength $missing]}] $pins $share]
if {$share < 95.0} {
  error "only [format %.2f $share]% of pins have an activity from the trace, first missing: [lrange $missing 0 4]"
}

report_power

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
