source $::env(PROJECT_ROOT)/flow/setup.tcl
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
  set images $flow_dir/images/$stage
} else {
  set stage scan
  set images $flow_dir/images
}
read_stage $stage
set_rc
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
file mkdir $images

# a routed database: its wires over the cells, supplies hidden
if {$stage eq "final"} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 1200 $images/layout.png
  save_image -area $area -width 480 $images/layout_small.png
  exit
}

# placement with macros, pins and blockages, supplies hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1200 $images/layout.png

# placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $images/density.csv
save_image -area $area -width 1200 $images/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# routing congestion from a trial global route
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
global_route -allow_congestion -congestion_report_file $images/congestion.rpt
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $images/congestion.csv
save_image -area $area -width 1200 $images/congestion.png
exit
