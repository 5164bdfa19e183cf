source $::env(PROJECT_ROOT)/flow/setup.tcl

read_technology
read_libraries
read_verilog $flow_dir/synth/1_synth.v
link_design batam_pcs
read_constraints $project/constraints/func.sdc
check_constraints

# block outline
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# utilization at the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro geometry
set deskew [masters_matching $deskew_memory]
set histogram [masters_matching $histogram_memory]
if {[llength $deskew] != 8 || [llength $histogram] != 2} {
  error "expected 8 $deskew_memory and 2 $histogram_memory, found [llength $deskew] and [llength $histogram]"
}
set deskew_master [[lindex $deskew 0] getMaster]
set histogram_master [[lindex $histogram 0] getMaster]
set deskew_width [microns [$deskew_master getWidth]]
set deskew_height [microns [$deskew_master getHeight]]
set histogram_width [microns [$histogram_master getWidth]]
set histogram_height [microns [$histogram_master getHeight]]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# histogram memories in the north-east corner, pins west toward the histogram logic
set histogram_y [snap [expr {$core_top - $histogram_height}] 0.048]
set histogram_east_x [snap [expr {$core_right - $histogram_width}] 0.054]
set histogram_west_x [snap [expr {$histogram_east_x - $pin_edge_keepout - $histogram_width}] 0.054]

# deskew columns: the east column ends west of the histogram memories' pin keep-out, the west column is
# mirrored so that both columns have their pins on the channel
set east_column_x [snap [expr {$histogram_west_x - $pin_edge_keepout - $macro_halo - $deskew_width}] 0.054]
set west_column_x [snap [expr {$east_column_x - $deskew_channel - $deskew_width}] 0.054]
set column_height [expr {4 * $deskew_height + 3 * 2 * $macro_halo}]
set column_y [snap [expr {$core_bottom + ($core_height - $column_height) / 3}] 2.16]
set slot_pitch [snap [expr {$deskew_height + 2 * $macro_halo}] 0.048]

# lanes 0 to 3 in the west column and 4 to 7 in the east, from south to north
foreach inst $deskew index {0 1 2 3 4 5 6 7} {
  set y [expr {$column_y + ($index % 4) * $slot_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_column_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column_x $y] -orientation R0
  }
}
place_macro -macro_name [[lindex $histogram 0] getName] -location [list $histogram_west_x $histogram_y] -orientation R0
place_macro -macro_name [[lindex $histogram 1] getName] -location [list $histogram_east_x $histogram_y] -orientation R0

# macros stay inside the core, apart from each other, on the grid
set macros [concat $deskew $histogram]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box yMin] % [dbu 0.048] != 0} {
    error "[$inst getName] pins are off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + [dbu $macro_halo] && [$near xMin] < [$box xMax] + [dbu $macro_halo] &&
        [$box yMin] < [$near yMax] + [dbu $macro_halo] && [$near yMin] < [$box yMax] + [dbu $macro_halo]} {
      error "[$inst getName] overlaps the halo of [$other getName]"
    }
  }
}

# keep-outs: no rows in the halo, and a soft blockage along each pin edge keeps the placer clear of the room
# that hold buffers need there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {$orientation eq "MY"} {
    create_blockage -soft -region [list $x1 $y0 [expr {$x1 + $pin_edge_keepout}] $y1]
  } else {
    create_blockage -soft -region [list [expr {$x0 - $pin_edge_keepout}] $y0 $x0 $y1]
  }
}

# pins
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# spread evenly between two points of an edge, on the pin layer's tracks
proc place_edge_pins {names side from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {0.012 + round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $side {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.096 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.096 0.024} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.096} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.096} -force_to_die_boundary
      }
    }
    incr index
  }
}

# gearbox on the west edge beside the input registers
place_edge_pins [ports_matching [dict get $pin_sides west]] west $core_bottom $core_top

# codeword outputs and decoder reports on the east edge, below the histogram memories
place_edge_pins [ports_matching [dict get $pin_sides east]] east $core_bottom [expr {$histogram_y - $macro_halo}]

# registers and training on the north edge, west of the histogram memories
place_edge_pins [ports_matching [dict get $pin_sides north]] north [expr {$core_left + 0.25 * $core_width}] \
  [expr {$histogram_west_x - $pin_edge_keepout}]

# clock, resets and scan on the south edge, clock in the middle
place_edge_pins [ports_matching [dict get $pin_sides south]] south [expr {$core_left + 0.3 * $core_width}] \
  [expr {$core_left + 0.7 * $core_width}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins with no side, such as [lrange $unplaced 0 4]"
}

write_db $flow_dir/floorplan/floorplan.odb
