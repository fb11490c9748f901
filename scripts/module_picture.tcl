# Placed picture with the cells of the datapath's modules coloured: openroad
# -gui -exit scripts/module_picture.tcl, with QT_QPA_PLATFORM=offscreen and
# PLATFORM_DIR, LAYOUT_DEF and LAYOUT_PNG in the environment.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# Modules, their highlight groups and the colour in which each group shows
# over the cells' own grey, for the legend. The names in the database keep
# the DEF's escapes (g_iter\[0\]), so a "?" stands for the backslash and for
# the bracket. Lane l of every iteration shares one colour.
set modules {
  0 #55ec0e "lane 0"       {g_iter*.u_iteration.g_lane??0??.*}
  1 #ffff00 "lane 1"       {g_iter*.u_iteration.g_lane??1??.*}
  2 #4bfeb4 "lane 2"       {g_iter*.u_iteration.g_lane??2??.*}
  3 #fe45ba "detector"     {g_iter*.u_iteration.u_detector.*}
  6 #a05050 "combiner"     {g_iter*.u_iteration.u_combiner.*}
  7 #7587c0 "delay line"   {g_iter*.u_iteration.u_delay.*}
  4 #f05a00 "read ports"   {u_rf.g_port* u_rf._*}
  5 #73b950 "pulse SRAMs"  {u_store.g_carrier*.u_macro}
}

foreach {group color title patterns} $modules {
  set count 0
  foreach pattern $patterns {
    incr count [select -type Inst -name $pattern -highlight $group]
  }
  if {$count == 0} {
    error "module picture: no cells of the $title"
  }
  utl::info FLW 970 "Module picture: $count cells of the $title."
}

# Legend to the east of the die
set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set legend_x [expr {$die_x1 + 6}]
set legend_y [expr {$die_y1 - 6}]
foreach {group color title patterns} $modules {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 16 "\u25a0 $title"
  set legend_y [expr {$legend_y - 10}]
}
add_label -position [list $legend_x $legend_y] -anchor "left center" -color #c0c0c0 -size 16 \
  "\u25a1 fences: register file, lanes"
set legend_y [expr {$legend_y - 10}]
add_label -position [list $legend_x $legend_y] -anchor "left center" -color #9c949a -size 16 "\u25a0 other cells"

gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.2 -area [list 0 0 [expr {$die_x1 + 55}] $die_y1] \
  -display_option {Misc/Regions true} \
  $::env(LAYOUT_PNG)
