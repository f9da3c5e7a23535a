read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(PARTITION_VIEWS)/[string map {_top _partition} $::env(DESIGN)].lef
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set west_edge [ord::dbu_to_microns [[[$block findInst u_partition_nw] getBBox] xMin]]

# the cells show only with the metal hidden
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}

# an image without an area is not written here (GUI-0078)
set whole [list 0 0 $die_width $die_height]

# placed: density over the die, and the west block at a scale that shows its cells
if {$::env(MAP) eq "placed"} {
  gui::set_heatmap Placement rebuild
  save_image -area $whole -width 1200 {*}$hidden -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_DENSITY)
  save_image -area [list 0 0 $west_edge $die_height] -width 700 {*}$hidden $::env(IMAGE_WEST)
}

# global routing again on the global-routed placement, with the flow's capacity on each layer
if {$::env(MAP) eq "congestion"} {
  set_routing_layers -signal Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  save_image -area $whole -width 1200 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE_CONGESTION)
}
exit
