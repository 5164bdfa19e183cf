source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project/flow/scan_chains.tcl
read_stage place
read_constraints $project/constraints/func.sdc
set_rc
set_flow_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set vt_tag [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]

# plain flops to scan flops: scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold voltage, in place
proc replace_master {inst master} {
  global block
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  $replacement setOrient $orientation
  $replacement setLocation {*}$location
  $replacement setPlacementStatus PLACED
  return $replacement
}

# spare flops stay plain and out of the chains
set flops [lmap inst [masters_matching DFFHQN*] {expr {[string match spare_* [$inst getName]] ? [continue] : $inst}}]
if {![llength $flops]} {
  error "no DFFHQN flops to replace"
}
foreach inst $flops {
  set scan_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "no scan flop $scan_name for [$inst getName]"
  }
  replace_master $inst $master
}
set scan_flops [masters_matching SDFH*]
puts "scan: [llength $scan_flops] flops replaced"

# chains in placement order, one flop a unit
set second_stage_of [synchronizer_stages $block]
set second_stages [dict values $second_stage_of]
set units {}
foreach inst $scan_flops {
  if {$inst ni $second_stages} {
    lappend units [list {*}[$inst getLocation] [list $inst]]
  }
}
set chains [order_chains $units $scan_chains $second_stage_of]

# remove whatever drives a port net before scan takes it over
proc release_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach output [$driver getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
}

# stitch: scan_en to every SE, scan_in[i] to the first SI, each QN to the next SI, and the last QN through an
# AND with scan_mode to scan_out[i]; the gate keeps the port load off the functional net and holds the port
# low in functional mode, as the RTL ties it, instead of showing a data register without reset
set enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_$vt_tag]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt_tag]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  release_port_net $port_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED

  # the port buffer, which buffer_ports leaves out on an output that the constraints hold constant
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# a buffer at every port that switches; buffer_ports leaves out the clock and the inputs under case analysis,
# so scan_en is freed for it and scan_mode gets its buffer by hand (unread inputs keep no buffer)
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_tag
set mode_box [[$block findBTerm scan_mode] getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt_tag -net scan_mode -buffer_name scan_mode_buffer \
  -location [list [microns [expr {([$mode_box xMin] + [$mode_box xMax]) / 2}]] \
    [microns [expr {([$mode_box yMin] + [$mode_box yMax]) / 2}]]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} continue
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
    error "port [$bterm getName] meets $cells, not one buffer"
  }
}

# scan enable tree, then legal placement
# repair_design leaves a net under case analysis alone, so scan_en stays free while its buffer tree is built
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
write_timing_report $flow_dir/scan/timing.rpt
write_db $flow_dir/scan/scan.odb
