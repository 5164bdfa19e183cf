source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage place
read_constraints $project/constraints/func.sdc
set_rc
set_dont_use $::env(DONT_USE_CELLS)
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

set flops [masters_matching DFFHQN*]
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

# synchronizers: the first stage is the flop that a reset pin reaches through buffers and inverters, the
# second stage the flop that the first stage's output reaches
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set second_stage_of {}
foreach port {rst_n axi_rst_n} {
  set first [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "$port reaches [llength $first] flops, expected one synchronizer"
  }
  set second [flops_behind [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "the first stage behind $port reaches [llength $second] flops, expected one"
  }
  dict set second_stage_of [lindex $first 0] [lindex $second 0]
}
set second_stages [dict values $second_stage_of]

# chains in placement order: flops sorted by x and cut into equal strips, each strip walked north on its
# west half and back south on its east half, so that both ends of a chain lie near the south pins
set ordered {}
foreach inst $scan_flops {
  if {$inst in $second_stages} continue
  lappend ordered [list {*}[$inst getLocation] $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $ordered $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set members {}
  foreach entry [concat $west $east] {
    set inst [lindex $entry 2]
    lappend members $inst

    # the second stage follows its first, so that no chain ends on a first stage
    if {[dict exists $second_stage_of $inst]} {
      lappend members [dict get $second_stage_of $inst]
    }
  }
  lappend chains $members
}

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

# stitch: scan_en to every SE, scan_in[i] to the first SI, each QN to the next SI, and the last QN through a
# buffer to scan_out[i], which keeps the port load off the functional net
set enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt_tag]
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
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# scan enable tree, then legal placement
# repair_design leaves a net under case analysis alone, so scan_en is freed while its buffer tree is built
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
write_timing_report $flow_dir/scan/timing.rpt
write_db $flow_dir/scan/scan.odb
