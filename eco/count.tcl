source $::env(PROJECT_ROOT)/eco/changes.tcl

set before_file $::env(COUNT_BEFORE)
set after_file $::env(COUNT_AFTER)
set before [eco_instances [eco_read_block $before_file]]
set after [eco_instances [eco_read_block $after_file]]
set changes [eco_changes $before $after]

# standard cells of the earlier database, macros aside
set standard_cells 0
dict for {name entry} $before {
  if {[lindex $entry 1] ne "macro"} {
    incr standard_cells
  }
}
if {!$standard_cells} {
  error "$before_file has no standard cells"
}

# counts by kind
puts "changes from $before_file to $after_file"
set changed 0
foreach kind {inserted resized vt_swapped moved removed} {
  set count [llength [dict get $changes $kind]]
  puts "$kind $count"
  incr changed $count
}
puts "changed $changed"

# resized and swapped cells that legalization also moved
set also_moved 0
foreach name [concat [dict get $changes resized] [dict get $changes vt_swapped]] {
  if {[lrange [dict get $before $name] 2 4] ne [lrange [dict get $after $name] 2 4]} {
    incr also_moved
  }
}
puts "resized_or_swapped_and_moved $also_moved"
puts "standard_cells $standard_cells"
puts [format "changed_pct %.2f" [expr {100.0 * $changed / $standard_cells}]]

# threshold voltage mix after the change
set after_cells 0
set slvt_cells 0
dict for {name entry} $after {
  if {[lindex $entry 1] eq "macro"} continue
  incr after_cells
  if {[lindex [eco_cell_vt [lindex $entry 0]] 1] eq "SL"} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $after_cells}]
puts "slvt_cells $slvt_cells"
puts [format "slvt_share_pct %.2f" $slvt_share]

# every changed instance with its cells before and after
if {[info exists ::env(COUNT_LIST)]} {
  set channel [open $::env(COUNT_LIST) w]
  foreach kind {inserted resized vt_swapped moved removed} {
    foreach name [lsort [dict get $changes $kind]] {
      set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]
      set now [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "-"}]
      puts $channel "$kind\t$name\t$was\t$now"
    }
  }
  close $channel
}

# rules of the timing ECO: the tree, registers and macros stay, nothing is removed, only buffers are added
set failures {}
foreach entry [lrange [dict get $changes fixed] 0 9] {
  lappend failures "fixed instance changed: $entry"
}
if {[llength [dict get $changes fixed]] > 10} {
  lappend failures "[llength [dict get $changes fixed]] fixed instances changed in all"
}
foreach name [lrange [dict get $changes removed] 0 9] {
  lappend failures "instance removed: $name"
}
set others {}
foreach name [dict get $changes inserted] {
  set master [lindex [dict get $after $name] 0]
  if {![regexp {^(BUF|HB)} $master]} {
    lappend others "$name ($master)"
  }
}
if {[llength $others]} {
  lappend failures "[llength $others] inserted instances are not buffers: [lrange $others 0 4]"
}
set slvt_limit_pct 25.0
if {$slvt_share > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.2f%% is over %.0f%%" $slvt_share $slvt_limit_pct]
}
if {[info exists ::env(COUNT_LIMIT_PCT)] && 100.0 * $changed / $standard_cells > $::env(COUNT_LIMIT_PCT)} {
  lappend failures "$changed changed instances are over $::env(COUNT_LIMIT_PCT)% of $standard_cells"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] rules of the timing ECO broken"
}
