# Placement review of a layout: global route on the placed DEF, its
# congestion report, and pictures of the placement and of the congestion.
# Runs in OpenROAD with its viewer offscreen, which reads the DEF.
set platform [file normalize $::env(PLATFORM_DIR)]
set def $::env(REVIEW_DEF)
set out [file normalize $::env(REVIEW_OUT)]
file mkdir $out
source $platform/platform.tcl

read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
  read_lef $lef
}
read_def $def
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The route stage's adjustments, with the layout file's own
namespace eval layout [list source $::env(LAYOUT_FILE)]
source [file join [file dirname [info script]] route_adjustments.tcl]
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# PICTURES
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 500 $out/placement.png

# The heat map is filled when it is first dumped
gui::dump_heatmap Routing $out/congestion.csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 500 $out/congestion.png
