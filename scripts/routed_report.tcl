source $::env(PROJECT_ROOT)/flow/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final/final.odb"}]
if {![file exists $database]} {
  error "$database is missing"
}
if {$corner ne "SS"} {
  error "the routed report is taken at SS, FLOW_CORNER is $corner"
}
set base_period 1041.667
set eco_period 1000

read_technology
read_libraries
read_db $database
set block [ord::get_db_block]

# a cell without a Liberty view would leave a gap in its paths, so none may be missing
set checked {}
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [dict exists $checked $name]} continue
  dict set checked $name 1
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled]} {
  error "cells without a Liberty view: [lrange $unmodelled 0 4]"
}

# parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
  if {![file exists $spef_file]} {
    error "$spef_file is missing"
  }
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "$database has no routed wires to extract"
  }
  extract_routed
  set spef_channel [file tempfile spef_file routed_report.spef]
  close $spef_channel
  write_spef $spef_file
}

# loaded drivers without parasitics (spare inputs and dummy loads drive nothing)
proc unannotated_loaded_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set found {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "report_parasitic_annotation names $name, which is neither a port nor a pin"
      }
      set net [sta::sta_to_db_net [get_nets -quiet -of_objects $pin]]
    }
    if {$net eq "NULL" || $net eq ""} continue
    set loaded 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set loaded 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      lappend found $name
    }
  }
  return $found
}

# a figure that is not a finite number stops the report
proc figure {name value {digits 2}} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "$name could not be computed: $value"
  }
  puts [format "%s %.${digits}f" $name $value]
}

proc load_constraints {period} {
  global project spef_file
  set ::core_period $period
  set ::clock_tree_built 1
  read_constraints $project/constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  set unannotated [unannotated_loaded_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 4]"
  }
  set clock_period [get_property [get_clocks core_clk] period]
  if {abs($clock_period - $period) > 0.01} {
    error "core_clk has a period of $clock_period ps, expected $period"
  }
}

# the parasitics come before the constraints, whose port delays count from the mean clock arrival, and again
# after them, since a load set after the parasitics is timed wrongly until they are read again
try {
  read_spef $spef_file

  # base period
  load_constraints $base_period
  figure setup_wns_ps [worst_slack -max]
  figure setup_tns_ps [total_negative_slack -max]
  figure hold_wns_ps [worst_slack -min]
  figure hold_tns_ps [total_negative_slack -min]

  # the period after the ECO
  load_constraints $eco_period
  figure setup_wns_1000_ps [worst_slack -max]
  figure setup_tns_1000_ps [total_negative_slack -max]
} finally {
  if {![info exists ::env(CHECK_SPEF)]} {
    file delete $spef_file
  }
}

# utilization without fill and decap, SLVT share of the standard cells
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set used_area 0.0
set standard_cells 0
set slvt_cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  incr standard_cells
  if {$vt eq "SL"} {
    incr slvt_cells
  }
}
if {[llength $unknown]} {
  error "cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
}
if {$standard_cells == 0 || $core_area <= 0} {
  error "no standard cells or no core area in $database"
}
figure utilization_pct [expr {100.0 * $used_area / $core_area}]
figure standard_cells $standard_cells 0
figure slvt_cells $slvt_cells 0
figure slvt_share_pct [expr {100.0 * $slvt_cells / $standard_cells}]
