source $::env(PROJECT_ROOT)/flow/setup.tcl

set counted_database [expr {[info exists ::env(HOLD_COUNT_DB)] ? $::env(HOLD_COUNT_DB) : "$flow_dir/final/final.odb"}]
set limit [expr {[info exists ::env(HOLD_COUNT_LIMIT)] ? $::env(HOLD_COUNT_LIMIT) : 2086}]
if {![string is integer -strict $limit] || $limit < 0} {
  error "HOLD_COUNT_LIMIT is $limit, expected a count"
}

# repair_timing -hold names its buffers hold<n> in the hold stage and in the routed ECO
set repair_name {^hold\d+$}

# the stages in order, each with its database and the record of the hold buffers it inserted: the repair log's
# RSZ-0032 or RSZ-0033 line, or for a 1.0 GHz round its log and its list of moves
set stages [list \
  [list scan_order $flow_dir/scan_order/scan_order.odb none {}] \
  [list "hold func FF" $flow_dir/hold/hold_func_FF.odb repair $flow_dir/hold/hold_func_FF.log] \
  [list "hold func SS" $flow_dir/hold/hold_func.odb repair $flow_dir/hold/hold_func_SS.log] \
  [list "hold scan FF" $flow_dir/hold/hold_scan_FF.odb repair $flow_dir/hold/hold_scan_FF.log] \
  [list "hold scan SS" $flow_dir/hold/hold.odb repair $flow_dir/hold/hold_scan_SS.log] \
  [list global_route $flow_dir/global_route/global_route.odb none {}] \
  [list detail_route $flow_dir/detail_route/detail_route.odb none {}]]

# the eco steps as database:log under the flow folder, with a log of - for a step without hold repair
set eco_steps {eco/eco_func.odb:eco/eco_func.log eco/eco.odb:eco/eco.log}
if {[info exists ::env(HOLD_COUNT_ECO_STEPS)]} {
  set eco_steps $::env(HOLD_COUNT_ECO_STEPS)
}
foreach step $eco_steps {
  if {![regexp {^([^:]+)\.odb:([^:]+)$} $step -> database log]} {
    error "eco step $step is no database:log pair"
  }
  set label [file tail $database]
  if {$log eq "-"} {
    lappend stages [list $label $flow_dir/$database.odb none {}]
  } else {
    lappend stages [list $label $flow_dir/$database.odb repair $flow_dir/$log]
  }
}
if {[info exists ::env(HOLD_COUNT_ECO_DIR)]} {
  set eco_dir $::env(HOLD_COUNT_ECO_DIR)
  lappend stages [list "1g base" $eco_dir/base/base.odb none {}]
  if {![info exists ::env(HOLD_COUNT_ECO_ROUNDS)] || ![llength $::env(HOLD_COUNT_ECO_ROUNDS)]} {
    error "HOLD_COUNT_ECO_DIR is set without HOLD_COUNT_ECO_ROUNDS"
  }
  foreach round $::env(HOLD_COUNT_ECO_ROUNDS) {
    lappend stages [list "1g round $round" $eco_dir/round$round/round$round.odb round $eco_dir/round$round]
  }
}

foreach database [concat [lmap stage $stages {lindex $stage 1}] [list $counted_database]] {
  if {![file exists $database]} {
    error "$database is missing"
  }
}

proc read_file {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# hold buffers that a stage's own record gives: a count, and for a round also the names
proc logged_buffers {kind source} {
  if {$kind eq "repair"} {
    set text [read_file $source]
    set inserted [regexp -all -inline {\[INFO RSZ-0032\] Inserted (\d+) hold buffers} $text]
    set clean [regexp -all {\[INFO RSZ-0033\] No hold violations found} $text]
    if {[llength $inserted] / 2 + $clean != 1} {
      error "$source holds [expr {[llength $inserted] / 2}] RSZ-0032 and $clean RSZ-0033 lines, expected one"
    }
    return [list [expr {$clean ? 0 : [lindex $inserted 1]}] {}]
  }
  set text [read_file $source/round.log]
  if {[regexp -all {eco round \d+: \d+ instances changed or added, \d+ of them for hold} $text] != 1
      || ![regexp {eco round \d+: \d+ instances changed or added, (\d+) of them for hold} $text -> count]} {
    error "$source/round.log holds no single count of hold buffers"
  }
  set names {}
  foreach line [split [read_file $source/moves.txt] \n] {
    set fields [split $line \t]
    if {[lindex $fields 1] ne "short path"} continue
    if {![regexp {^(\S+) on \S+$} [lindex $fields 3] -> name]} {
      error "$source/moves.txt: unparsed line: $line"
    }
    lappend names $name
  }
  return [list $count $names]
}

proc instance_masters {database} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set masters {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $db
  return $masters
}

# hold buffers by stage, from the instances each stage added
set failures {}
set hold_buffers {}
set stage_rows {}
set previous {}
foreach stage $stages {
  lassign $stage label database kind source
  set masters [instance_masters $database]
  if {![dict size $previous]} {
    set previous $masters
    set chain_start [file tail $database]
    continue
  }
  set added {}
  foreach name [dict keys $masters] {
    if {![dict exists $previous $name]} {
      lappend added $name
    }
  }
  if {$kind eq "none"} {
    set logged 0
    set round_names {}
  } else {
    lassign [logged_buffers $kind $source] logged round_names
  }
  set found {}
  foreach name $added {
    if {$kind eq "round" ? ($name in $round_names) : [regexp $repair_name $name]} {
      lappend found $name
      dict set hold_buffers $name $label
    }
  }
  if {$kind eq "round"} {
    foreach name $round_names {
      if {$name ni $found} {
        lappend failures "$label lists $name as a hold buffer, but its database adds no such instance"
      }
    }
  }
  # repair_timing's RSZ-0032 line has been seen to count fewer buffers than its step added (81 against 95 in
  # the ECO's fast step), so the database gives the count, and a step with fewer than its line fails
  if {$kind eq "repair" ? ([llength $found] < $logged) : ([llength $found] != $logged)} {
    lappend failures "$label added [llength $found] instances named as hold buffers, but its record gives $logged"
  } elseif {[llength $found] != $logged} {
    puts "note: $label added [llength $found] instances named as hold buffers, its record gives $logged"
  }
  set removed 0
  foreach name [dict keys $hold_buffers] {
    if {![dict exists $masters $name]} {
      incr removed
      dict unset hold_buffers $name
    }
  }
  lappend stage_rows [list $label [llength $added] [llength $found] $logged $removed]
  set previous $masters
  set chain_end [file tail $database]
}

# the counted database against the last stage
read_technology
read_libraries
read_db $counted_database
set block [ord::get_db_block]
set counted {}
foreach name [dict keys $hold_buffers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  dict set counted $name [[$inst getMaster] getName]
}
set missing [expr {[dict size $hold_buffers] - [dict size $counted]}]
if {$missing} {
  lappend failures "$missing of the [dict size $hold_buffers] hold buffers in $chain_end are missing from\
    [file tail $counted_database]"
}
set unknown 0
foreach inst [$block getInsts] {
  if {[regexp $repair_name [$inst getName]] && ![dict exists $hold_buffers [$inst getName]]} {
    incr unknown
  }
}
if {$unknown} {
  lappend failures "$unknown instances of [file tail $counted_database] are named as hold buffers but were added by\
    no stage from $chain_start to $chain_end"
}

# a name that matches but is no buffer means the names no longer identify the hold buffers
set by_master {}
set by_pattern {}
foreach {name master} $counted {
  dict incr by_master $master
  regsub -all {\d+} $name N pattern
  dict incr by_pattern $pattern
}
foreach master [dict keys $by_master] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    lappend failures "[dict get $by_master $master] hold buffers are $master, which is no buffer"
  }
}

set count [dict size $counted]
if {$count > $limit} {
  lappend failures "$count hold buffers are over the limit of $limit"
}

# report
puts [format "%-16s %8s %13s %8s %8s" stage added hold_buffers record removed]
foreach row $stage_rows {
  puts [format "%-16s %8d %13d %8d %8d" {*}$row]
}
puts ""
puts "hold buffers in $counted_database: $count, limit $limit"
puts "by name pattern:"
foreach pattern [lsort [dict keys $by_pattern]] {
  puts [format "  %-24s %6d" $pattern [dict get $by_pattern $pattern]]
}

# every hold cell size, then any other master, with the area from the masters' sizes in the database
set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set masters $sizes
foreach master [lsort [dict keys $by_master]] {
  if {$master ni $sizes} {
    lappend masters $master
  }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set total_area 0.0
puts "by master, area in um2:"
foreach master $masters {
  set cells [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
  set area 0.0
  if {$cells} {
    set size [[ord::get_db] findMaster $master]
    set area [expr {$cells * double([$size getWidth]) * [$size getHeight] / $units / $units}]
  }
  set total_area [expr {$total_area + $area}]
  puts [format "  %-24s %6d %10.2f" $master $cells $area]
}
puts [format "  %-24s %6d %10.2f" all $count $total_area]

set by_stage {}
foreach name [dict keys $counted] {
  dict incr by_stage [dict get $hold_buffers $name]
}
puts "by stage:"
foreach row $stage_rows {
  set label [lindex $row 0]
  if {[dict exists $by_stage $label]} {
    puts [format "  %-24s %6d" $label [dict get $by_stage $label]]
  }
}

foreach failure $failures {
  puts "hold_count FAIL $failure"
}
if {[llength $failures]} {
  error "hold_count: [llength $failures] failures"
}
puts "hold_count PASS $count of at most $limit"
