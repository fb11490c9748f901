# Congestion map of a placed or globally routed layout: global route of its
# DEF on M2 to M7, as the flow sets it, then the router's congestion heat map
# over the cells. openroad -gui -exit, offscreen, with PLATFORM_DIR,
# LAYOUT_DEF and LAYOUT_PNG in the environment.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# Routing layers and reserves of the flow; the DEF holds the tracks
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.2 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {Misc/Regions true} $::env(LAYOUT_PNG)
