source $::env(PROJECT_ROOT)/flow/setup.tcl

set core_period 1000
set setup_margin 15
if {[info exists ::env(LEAKAGE_SETUP_MARGIN)]} {
  set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
}
set hold_margin 10
if {[info exists ::env(LEAKAGE_HOLD_MARGIN)]} {
  set hold_margin $::env(LEAKAGE_HOLD_MARGIN)
}
set leakage_dir $flow_dir/leakage
set input $flow_dir/eco/eco.odb
set output $leakage_dir/leakage.odb
set spef $leakage_dir/eco.spef
set openroad [info nameofexecutable]
set started [clock seconds]
file mkdir $leakage_dir
file delete -force $output

# sessions of their own, with settings in the environment: extraction, since it drops the router's patches
# from the database in memory, and the timing figures, one mode and corner a session
proc run_session {script log threads settings {wait 1}} {
  global openroad
  set saved {}
  foreach {name value} $settings {
    if {[info exists ::env($name)]} {
      lappend saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set channel [open |[list $openroad -exit -no_init -threads $threads $script >& $log] w]
  foreach {name value} $settings {
    unset ::env($name)
  }
  foreach {name value} $saved {
    set ::env($name) $value
  }
  if {$wait} {
    finish_session $channel $log
  }
  return $channel
}

proc finish_session {channel log} {
  if {[catch {close $channel} message]} {
    error "session of $log failed: $message"
  }
}

# the extraction is kept only while the database it was made from has the same content
proc file_hash {file} {
  lindex [exec sha256sum $file] 0
}
set input_hash [file_hash $input]
set spef_source $spef.source
if {![file exists $spef] || ![file exists $spef_source] || [string trim [exec cat $spef_source]] ne $input_hash} {
  file delete -force $spef_source
  run_session $project/flow/extract.tcl $leakage_dir/extract.log 4 [list FLOW_INPUT $input FLOW_OUTPUT $spef]
  set channel [open $spef_source w]
  puts $channel $input_hash
  close $channel
} else {
  puts "leakage: $spef kept, extracted from this content of $input"
}

# timing of a database as the ECO rounds report it, both modes at 1000 ps and the base period at the slow
# corner; rvt joins the libraries of these sessions
set figure_runs {
  func SS 1000
  func SS 1041.667
  func FF 1000
  scan SS 1000
  scan FF 1000
}
set figures {}
set figure_vts $::env(ASAP7_USE_VT)
if {"RVT" ni $library_vts} {
  lappend figure_vts RVT
}
proc timing_figures {database label} {
  global figure_runs project spef leakage_dir figures figure_vts
  set running {}
  foreach {mode corner period} $figure_runs {
    set log $leakage_dir/timing_${label}_${mode}_${corner}_$period.log
    if {[llength $running] == 4} {
      finish_session {*}[lindex $running 0]
      set running [lrange $running 1 end]
    }
    set settings [list CHECK_DB $database CHECK_SPEF $spef CHECK_MODE $mode FLOW_CORNER $corner ECO_PERIOD $period \
      ASAP7_USE_VT $figure_vts]
    lappend running [list [run_session $project/eco/timing.tcl $log 1 $settings 0] $log]
  }
  foreach entry $running {
    finish_session {*}$entry
  }
  foreach {mode corner period} $figure_runs {
    set channel [open $leakage_dir/timing_${label}_${mode}_${corner}_$period.log]
    set text [read $channel]
    close $channel
    foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
      if {![regexp -line "^$name (\\S+)$" $text -> value]} {
        error "timing_${label}_${mode}_${corner}_$period.log gives no $name"
      }
      dict set figures $label "$mode $corner $period" $name $value
    }
  }
}
timing_figures $input before

# liberty leakage in pW, the mean of the states that each cell lists
proc liberty_leakage {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit : "1pW"} $text]} {
    error "$file does not give leakage in pW"
  }
  set table {}
  foreach chunk [lrange [split [string map {"\n  cell (" \x01} $text] \x01] 1 end] {
    set name [string range $chunk 0 [string first ) $chunk]-1]
    set sum 0.0
    set count 0
    foreach {match value} [regexp -all -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);[^{}]*?related_pg_pin : VDD;} \
      $chunk] {
      set sum [expr {$sum + $value}]
      incr count
    }
    if {$count} {
      dict set table $name [expr {$sum / $count}]
    }
  }
  return $table
}

set design_vts [lsort -unique [concat $library_vts RVT]]
set leakage_tables {}
foreach leakage_corner {TT SS} {
  set table {}
  foreach vt $design_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${leakage_corner}_nldm_2*]] 0]
      set table [dict merge $table [liberty_leakage $file]]
    }
  }
  dict set leakage_tables $leakage_corner $table
}

# leakage in uW of the given standard cells; cells without a liberty figure (taps) are counted
proc leakage_sum {corner insts} {
  global leakage_tables
  set table [dict get $leakage_tables $corner]
  set sum 0.0
  set missing 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $table [$master getName]]} {
      set sum [expr {$sum + [dict get $table [$master getName]]}]
    } else {
      incr missing
    }
  }
  list [expr {$sum * 1e-6}] $missing
}

# footprint pairs: each lvt macro against its rvt twin, with names and implant layers set aside
proc lef_footprints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set footprints {}
  foreach chunk [lrange [split [string map {"\nMACRO " \x01} $text] \x01] 1 end] {
    regexp {^(\S+)} $chunk -> name
    set end [string first "\nEND $name" $chunk]
    if {$end < 0} {
      error "$file: macro $name has no end"
    }
    set body [string map [list $name CELL LVTN VTN LVTP VTP RVTN VTN RVTP VTP] [string range $chunk 0 $end]]
    dict set footprints [regsub {_ASAP7_75t_[LR]$} $name {}] [regsub -all {\s+} $body " "]
  }
  return $footprints
}

set lvt_footprints [lef_footprints $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set rvt_footprints [lef_footprints $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set twins {}
set differing {}
set unpaired {}
dict for {family footprint} $lvt_footprints {
  if {![dict exists $rvt_footprints $family]} {
    lappend unpaired $family
  } elseif {[dict get $rvt_footprints $family] ne $footprint} {
    lappend differing $family
  } else {
    dict set twins ${family}_ASAP7_75t_L ${family}_ASAP7_75t_R
  }
}
puts "footprints: [dict size $twins] lvt and rvt pairs alike, [llength $differing] differ, [llength $unpaired] without rvt"
foreach family $differing {
  puts "footprint differs: $family"
}
foreach family $unpaired {
  puts "no rvt twin: $family"
}

# design with rvt added; the kit's rvt fast library for the simple cells is a later release whose arcs of a few
# cells differ from the slow one's, and those cells are not swapped because their fast timing would be incomplete
read_technology
utl::teeStringBegin
read_libraries_both
read_db $input
if {"RVT" ni $library_vts} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach library_corner {SS FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${library_corner}_nldm_2*]] 0]
      read_liberty -corner $library_corner $file
    }
  }
}
set log [utl::teeStringEnd]
set mismatched {}
foreach {match cell} [regexp -all -inline {STA-1111\] cell \S+/(\S+) } $log] {
  dict set mismatched [regsub {_ASAP7_75t_[A-Z]+$} $cell {}] 1
}
foreach family [lsort [dict keys $mismatched]] {
  puts "arcs differ between the rvt corners: $family"
}
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
foreach library_corner {SS FF} {
  read_spef -corner $library_corner $spef
}
read_constraints $project/constraints/func.sdc
foreach library_corner {SS FF} {
  read_spef -corner $library_corner $spef
}
if {abs([get_property [get_clocks core_clk] period] - $core_period) > 0.01} {
  error "core_clk has a period of [get_property [get_clocks core_clk] period] ps, expected $core_period"
}
report_parasitic_annotation
puts "before, $core_period ps, slow and fast corner:"
report_worst_slack -max
report_tns
report_worst_slack -min
set leakage_before {}
foreach leakage_corner {TT SS} {
  dict set leakage_before $leakage_corner [leakage_sum $leakage_corner [$block getInsts]]
}

# endpoints already under a margin at the start, which may keep but not lose their slack
proc endpoints_under {delay margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend found [get_property $path_end endpoint] [get_property $path_end slack]
  }
  return $found
}

set start_slack {}
foreach {delay margin} [list max $setup_margin min $hold_margin] {
  dict set start_slack $delay {}
  foreach {pin slack} [endpoints_under $delay $margin] {
    dict set start_slack $delay [get_full_name $pin] $slack
  }
  puts "[dict size [dict get $start_slack $delay]] endpoints under the $delay margin of $margin ps at the start"
}

# endpoints that fell under a margin, with the worst one's name and slack for the log
proc margin_misses {} {
  global setup_margin hold_margin start_slack worst_miss
  set misses {}
  set worst_miss ""
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    foreach {pin slack} [endpoints_under $delay $margin] {
      set name [get_full_name $pin]
      set floor $margin
      if {[dict exists $start_slack $delay $name]} {
        set floor [expr {min($margin, [dict get $start_slack $delay $name])}]
      }
      if {$slack < $floor - 0.01} {
        lappend misses $pin
        if {$worst_miss eq ""} {
          set worst_miss [format "%s %s %.2f ps" $delay $name $slack]
        }
      }
    }
  }
  return $misses
}

proc instance_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# candidates: lvt logic with a twin, off every clock path and outside the divider, registers and macros
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set cells {}
set candidates {}
set excluded {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_L $master]} continue
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    dict incr excluded "dont_touch (spare cells)"
    continue
  }
  if {![dict exists $twins $master]} {
    dict incr excluded "no twin of the same footprint"
    continue
  }
  if {[dict exists $mismatched [regsub {_ASAP7_75t_L$} $master {}]]} {
    dict incr excluded "arcs differ between corners"
    continue
  }
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    dict incr excluded "physical only"
    continue
  }
  if {[dict exists $registers $name]} {
    dict incr excluded register
    continue
  }
  if {[string match u_clk_div/* $name]} {
    dict incr excluded divider
    continue
  }
  set clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {$clock} {
    dict incr excluded "clock path"
    continue
  }
  set slack [instance_slack $cell]
  if {$slack < $setup_margin} {
    dict incr excluded "under the setup margin"
    continue
  }
  dict set cells $name $cell
  lappend candidates [list $name $slack]
}
set candidates [lmap entry [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]] {lindex $entry 0}]
puts "[llength $candidates] candidates after [expr {[clock seconds] - $started}] s; left out:"
dict for {reason count} $excluded {
  puts [format "  %-32s %6d" $reason $count]
}

proc swap_cells {names vt} {
  global cells twins db
  foreach name $names {
    set inst [sta::sta_to_db_inst [dict get $cells $name]]
    set master [$inst getMaster]
    if {$vt eq "R"} {
      set other [$db findMaster [dict get $twins [$master getName]]]
    } else {
      set other [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} [$master getName]]]
    }
    if {$other eq "NULL" || ![$inst swapMaster $other]} {
      error "$name: swap of [$master getName] to $vt failed"
    }
  }
}

# batches from the most slack down. A batch that misses a margin gives back its cells in the fan-in of the
# missed endpoints and those that load the same nets, since a swap also changes its driver's load; where that
# does not clear the miss, the batch is given back whole and tried again in halves. The first pass keeps the
# cells given back for a second pass in small batches, which refuses them for good.
proc swap_pass {names batch_size} {
  global cells setup_margin swapped dropped checks started worst_miss
  set queue {}
  for {set index 0} {$index < [llength $names]} {incr index $batch_size} {
    lappend queue [lrange $names $index [expr {$index + $batch_size - 1}]]
  }
  set given_back {}
  while {[llength $queue]} {
    set batch {}
    foreach name [lindex $queue 0] {
      if {[instance_slack [dict get $cells $name]] < $setup_margin} {
        incr dropped
      } else {
        lappend batch $name
      }
    }
    set queue [lrange $queue 1 end]
    if {![llength $batch]} continue

    swap_cells $batch R
    incr checks
    set misses [margin_misses]
    if {![llength $misses]} {
      lappend swapped {*}$batch
      continue
    }
    set miss_text "[llength $misses] misses, worst $worst_miss"

    set near {}
    foreach cell [get_fanin -to $misses -only_cells -flat] {
      dict set near [get_full_name $cell] 1
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
        if {$net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          dict set near [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set suspects {}
    set kept {}
    foreach name $batch {
      if {[dict exists $near $name]} {
        lappend suspects $name
      } else {
        lappend kept $name
      }
    }
    swap_cells $suspects L
    incr checks
    if {[llength $suspects] && ![llength [margin_misses]]} {
      lappend swapped {*}$kept
      lappend given_back {*}$suspects
      puts "batch of [llength $batch]: $miss_text; [llength $suspects] given back"
    } elseif {[llength $batch] > 1} {
      swap_cells $kept L
      set half [expr {[llength $batch] / 2}]
      set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
      puts "batch of [llength $batch]: $miss_text; all given back and halved"
    } else {
      lappend given_back {*}$batch
    }
  }
  puts "pass of [llength $names] in batches of $batch_size: [llength $swapped] swapped in all, [llength $given_back]\
    given back, [expr {[clock seconds] - $started}] s"
  return $given_back
}

set swapped {}
set dropped 0
set checks 0
set given_back [swap_pass $candidates 2000]
set refused [swap_pass $given_back 200]
puts "[llength $swapped] cells swapped, [llength $refused] refused by the margins, $dropped under the setup margin by\
  then, $checks timing checks, [expr {[clock seconds] - $started}] s"
if {[llength [margin_misses]]} {
  error "endpoints under a margin after the swaps"
}

puts "after, $core_period ps, slow and fast corner:"
report_worst_slack -max
report_tns
report_worst_slack -min

# swap list and database; the routing is untouched
set channel [open $leakage_dir/swapped.txt w]
set by_master {}
foreach name [lsort $swapped] {
  set master [[sta::sta_to_db_inst [dict get $cells $name]] getMaster]
  set from [string map {_ASAP7_75t_R _ASAP7_75t_L} [$master getName]]
  puts $channel "$name $from [$master getName]"
  dict incr by_master $from
}
close $channel
write_db $output

timing_figures $output after

# the figures of the own sessions, which every margin must hold
set failed 0
puts "timing before and after, own extraction, one mode and corner a session:"
puts [format "  %-22s %-13s %10s %10s" run figure before after]
foreach {mode corner period} $figure_runs {
  set run "$mode $corner $period"
  foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
    set before [dict get $figures before $run $name]
    set after [dict get $figures after $run $name]
    set note ""
    if {$name eq "setup_wns_ps" && $after < min($before, $setup_margin) - 0.01} {
      set note "  under the setup margin"
      incr failed
    }
    if {$name eq "hold_wns_ps" && $after < min($before, $hold_margin) - 0.01} {
      set note "  under the hold margin"
      incr failed
    }
    puts [format "  %-22s %-13s %10.2f %10.2f%s" $run $name $before $after $note]
  }
}

puts "liberty leakage, uW, mean over each cell's listed states:"
puts [format "  %-22s %10s %10s" corner before after]
foreach leakage_corner {TT SS} {
  lassign [dict get $leakage_before $leakage_corner] before missing
  lassign [leakage_sum $leakage_corner [$block getInsts]] after
  lassign [leakage_sum $leakage_corner [lmap name $swapped {sta::sta_to_db_inst [dict get $cells $name]}]] swapped_after
  set swapped_before 0.0
  set table [dict get $leakage_tables $leakage_corner]
  dict for {master count} $by_master {
    set swapped_before [expr {$swapped_before + $count * [dict get $table $master] * 1e-6}]
  }
  puts [format "  %-22s %10.3f %10.3f" "$leakage_corner, all cells" $before $after]
  puts [format "  %-22s %10.3f %10.3f" "$leakage_corner, swapped cells" $swapped_before $swapped_after]
}
puts "  [lindex [dict get $leakage_before TT] 1] cells without a liberty leakage figure"

puts "cells swapped by master:"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts [format "  %-28s %6d" $master $count]
}
puts "leakage: [llength $swapped] cells to rvt in [expr {[clock seconds] - $started}] s"

if {$failed} {
  file delete $output
  error "$failed timing figures under their margin, $output removed"
}
