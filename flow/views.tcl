source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(HANDOFF_STAGE)
read_stage $stage
set design [[ord::get_db_block] getName]
set views $flow_dir/views
file mkdir $views

# the generated clock on axi_clk_out and the port budgets at the registers' arrival need the tree
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)

# abstract, netlist and constraints, at the slow corner
# the session reads the slow corner's extraction, so that the port budgets in the written constraints
# reference the same registers as in the slow timing model
if {$::env(VIEWS) eq "scan"} {
  # the scan mode's constraints, in a session of their own
  read_spef $views/${design}_SS.spef
  read_constraints $project/constraints/scan.sdc
  write_sdc -no_timestamp $views/${design}_scan.sdc
} elseif {$::env(VIEWS) eq "abstract"} {
  read_spef $views/${design}_SS.spef
  read_constraints $project/constraints/func.sdc
  write_sdc -no_timestamp $views/$design.sdc

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # taps, fill and decap have supply pins only, and stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
} else {
  # parasitics, ahead of the constraints so that the port budgets see the tree's wires
  # the kit's extraction rules have one corner, so both corners' files hold the same extraction; a database
  # without routing gets placement estimates, so that views can be tried before routing
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef $views/${design}_$corner.spef
  if {$routed} {
    extract_routed
    write_spef $spef
    read_spef $spef
  } else {
    puts "views: $stage has no routing, parasitics estimated from placement"
    set_rc
    estimate_parasitics -placement -spef_file $spef
  }

  # timing model constraints
  # write_timing_model would count the clock port's driving cell into every arc, so the model is written
  # from func.sdc without its input drivers, which the constraints leave out while ::timing_model is set
  set ::timing_model 1
  read_constraints $project/constraints/func.sdc

  # a driving cell left in the session would still reach the model
  file mkdir $views/timing_model
  set written $views/timing_model/written_$corner.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set constraints [read $channel]
  close $channel
  if {[regexp {set_driving_cell[^\n]*} $constraints line]} {
    error "timing model constraints drive an input: $line"
  }

  set library $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $library

  # forwarded clock
  # write_timing_model times a clock generated on an output against that clock itself, so each such port
  # gets one arc from the clock input instead: its rise from the rising-edge arc and its fall from the
  # falling-edge arc, since a rising edge at the clock input launches both
  set clock_inputs {}
  set clock_outputs {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port eq ""} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend clock_inputs [get_name $port]
      } else {
        lappend clock_outputs [get_name $port]
      }
    }
  }
  if {[llength $clock_inputs] != 1} {
    error "expected one clock input, found {$clock_inputs}"
  }
  set channel [open $library]
  set model [read $channel]
  close $channel
  foreach port $clock_outputs {
    set start [string first "    pin(\"$port\") \{" $model]
    if {$start < 0} {
      error "$library: no pin $port"
    }
    set end [string first "\n    \}\n" $model $start]
    set block [string range $model $start $end]
    set arcs {}
    foreach group [lrange [split [string map {"timing() \{" \x01} $block] \x01] 1 end] {
      regexp {timing_type : (\w+);} $group -> type
      foreach table {cell_rise rise_transition cell_fall fall_transition} {
        if {[regexp [string map [list TABLE $table] {TABLE\(\w+\) \{[^\}]*\}}] $group text]} {
          dict set arcs $type $table $text
        }
      }
    }
    set header [string range $block 0 [expr {[string first "      timing() \{" $block] - 1}]]
    set arc "      timing() \{\n        related_pin : \"[lindex $clock_inputs 0]\";\n        timing_type : rising_edge;\n"
    foreach {type table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall
      falling_edge fall_transition} {
      if {![dict exists $arcs $type $table]} {
        error "$library: $port has no $type $table"
      }
      append arc "        [dict get $arcs $type $table]\n"
    }
    append arc "      \}\n"
    set model [string replace $model $start $end $header$arc]
    puts "views: $port timed from [lindex $clock_inputs 0]"
  }
  set channel [open $library w]
  puts -nonewline $channel $model
  close $channel
}
