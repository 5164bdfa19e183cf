source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/flow/clock_tree.tcl
source $project/flow/scan_chains.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints $project/constraints/func.sdc
set_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
set block [ord::get_db_block]

# spare flops join the other spare cells under dont_touch once the tree has reached them
foreach inst [masters_matching DFFHQN*] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# chains again, now a clock leaf a unit: neighbours on one leaf buffer have almost no skew between them, so
# the shift paths need little hold repair
set scan_flops [masters_matching SDFH*]
set second_stage_of [synchronizer_stages $block]
set second_stages [dict values $second_stage_of]
set leaves {}
foreach inst $scan_flops {
  if {$inst ni $second_stages} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list {*}[$inst getLocation] $inst]
  }
}
set units {}
dict for {leaf entries} $leaves {
  set x 0
  set y 0
  set members {}
  foreach entry [lsort -integer -index 1 $entries] {
    incr x [lindex $entry 0]
    incr y [lindex $entry 1]
    lappend members [lindex $entry 2]
  }
  lappend units [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}] $members]
}
set chains [order_chains $units $scan_chains $second_stage_of]
puts "scan order: [llength $scan_flops] flops on [dict size $leaves] clock leaves"

# the net that a chain starts from, behind any buffers on its port
proc behind_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
}

# stitch again
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [behind_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
  set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  puts "scan order: chain $chain has [llength [lindex $chains $chain]] flops"
}

# buffers that drove only scan inputs are left without a load; the tree's own buffers, dummy loads among
# them, are in the clock threshold voltage and stay
set vt_tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF*_ASAP7_75t_$vt_tag [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan order: $removed buffers without a load removed"

# slew and fanout of the changed nets, with scan_en free as in the scan stage
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
write_timing_report $flow_dir/scan_order/timing.rpt
write_db $flow_dir/scan_order/scan_order.odb
