set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set project $::env(PROJECT_ROOT)
source $project/flow/settings.tcl

# the clock tree's buffers and gates come in their own threshold voltage
set library_vts $::env(ASAP7_USE_VT)
if {[info exists ::env(CLOCK_VT)] && $::env(CLOCK_VT) ni $library_vts} {
  lappend library_vts $::env(CLOCK_VT)
}

# the hold cell's threshold voltage, whose other cells stay unused
if {[info exists ::env(HOLD_VT)] && $::env(HOLD_VT) ni $library_vts} {
  lappend library_vts $::env(HOLD_VT)
}

proc read_technology {} {
  global platform library_vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $library_vts {
    set tag [string map {VT {}} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $platform/lef/fakeram7_256x32.lef
}

# one corner a session (SS unless FLOW_CORNER says FF), since a second corner in the same session mixes the
# generated clock's latencies; the cells come first so that the session works in ps and fF
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
} else {
  set corner SS
}

proc read_libraries {} {
  global platform corner library_vts
  foreach vt $library_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

# slow and fast together, for hold repair that keeps setup at the slow corner in view
proc read_libraries_both {} {
  global platform library_vts
  define_corners SS FF
  foreach library_corner {SS FF} {
    foreach vt $library_vts {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*]] 0]
        read_liberty -corner $library_corner $file
      }
    }
    read_liberty -corner $library_corner $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $library_corner $platform/lib/NLDM/fakeram7_256x32.lib
  }
}

proc read_stage {stage} {
  global flow_dir
  read_technology
  read_libraries
  read_db $flow_dir/$stage/$stage.odb
}

# a warning while reading constraints, such as a name that matches nothing, stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp {\[WARNING [^\n]*} $log warning]} {
    error "$sdc: $warning"
  }
}

# unconstrained endpoints, unclocked registers, missing port delays and loops stop the flow
proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set log [utl::teeStringEnd]
  if {!$clean} {
    error "check_setup: [string trim $log]"
  }
}

# the clock threshold voltage is kept for the tree's own cells, the hold threshold voltage for hold repair
proc set_flow_dont_use {} {
  set_dont_use $::env(DONT_USE_CELLS)
  foreach variable {CLOCK_VT HOLD_VT} {
    if {[info exists ::env($variable)]} {
      set tag [string map {VT {}} $::env($variable)]
      set cells [get_lib_cells -quiet *_ASAP7_75t_$tag]
      if {[llength $cells]} {
        set_dont_use $cells
      }
    }
  }
}

# hold repair inserts its own delay cell, in place of the LVT buffers that the other repairs use; the platform
# bars every *xp* cell for pin access on logic, which a lone delay cell on a data net does not need
proc use_hold_cell {} {
  set cells [get_lib_cells -quiet $::env(HOLD_CELL)]
  if {![llength $cells]} {
    error "hold cell $::env(HOLD_CELL) is in no library read"
  }
  unset_dont_use $cells
}

# nets that are short of setup in functional mode at the slow corner, from flow/setup_guard.tcl, take no hold
# cell; the marks are taken off again before the database is written
proc guard_setup_paths {} {
  global guarded_nets
  set block [ord::get_db_block]
  set channel [open $::env(FLOW_GUARD)]
  set guarded_nets {}
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$::env(FLOW_GUARD) names $name, which the database lacks"
    }
    $net setDoNotTouch 1
    lappend guarded_nets $net
  }
  close $channel
  puts "setup guard: [llength $guarded_nets] nets left out of hold repair"
}

proc release_setup_paths {} {
  global guarded_nets
  foreach net $guarded_nets {
    $net setDoNotTouch 0
  }
}

# extraction of the routed wires; the technology file gives the vias no resistance, so each cut layer takes
# the platform's figure first (kilohms in the platform's file, ohms in the database)
proc extract_routed {} {
  global platform
  set tech [ord::get_db_tech]
  set channel [open $platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set cuts 0
  foreach {line via resistance} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "$platform/setRC.tcl names $via, which the technology lacks"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
  if {!$cuts} {
    error "$platform/setRC.tcl gives no via resistance"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

proc set_rc {} {
  global platform
  source $platform/setRC.tcl
}

# every supply pin on a net, and each grid whole
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# instances whose master matches the pattern, in dictionary order of their names
proc masters_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc write_timing_report {file} {
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_worst_slack -max
  report_tns
}

# hold cells that the repair names hold<n>
proc hold_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

# replace_cell drops the estimated parasitics of the cell's nets, which the timer would then see as bare pins
proc refresh_parasitics {inst} {
  if {![est::have_estimated_parasitics]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
  }
}

# the repair puts in its one delay cell; each cell it added then takes the smallest master that keeps hold at
# this session's corner above the margin, since most deficits are far below the largest cell's delay and a
# smaller cell also costs less setup on a net that it shares with a setup-critical load
proc size_hold_cells {before margin} {
  set tag [string map {VT {}} $::env(HOLD_VT)]
  set sizes {}
  foreach base {HB1xp67 HB2xp67 BUFx2 HB3xp67 HB4xp67} {
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$tag]]} {
      error "hold size ${base}_ASAP7_75t_$tag is in no library read"
    }
    lappend sizes ${base}_ASAP7_75t_$tag
  }
  set sized {}
  set kept 0
  dict for {name inst} [hold_cells] {
    if {[dict exists $before $name]} continue
    set original [[$inst getMaster] getName]

    # the cell's output, and its driver's other loads, whose delay the smaller input load changes
    set watched [list [get_pins $name/Y]]
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend watched [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set floors {}
    foreach pin $watched {
      set slack [get_property $pin slack_min]
      lappend floors [expr {[string is double -strict $slack] ? min($margin, $slack) : $margin}]
    }
    set chosen $original
    foreach size $sizes {
      if {$size eq $original} break
      replace_cell $name $size
      refresh_parasitics $inst
      set clear 1
      foreach pin $watched floor $floors {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack < $floor} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $size
        break
      }
    }
    if {$chosen eq $original} {
      if {[[$inst getMaster] getName] ne $original} {
        replace_cell $name $original
        refresh_parasitics $inst
      }
      incr kept
    }
    dict incr sized $chosen
  }
  set counts [lmap {master count} $sized {format "%s %d" [regsub {_ASAP7_75t_.*} $master {}] $count}]
  puts "hold sizes: [join $counts {, }] ($kept kept at the repair's cell)"
}
