read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {[string match *_top $::env(DESIGN)]} {
  read_lef $::env(PARTITION_VIEWS)/[string map {_top _partition} $::env(DESIGN)].lef
}
read_def $::env(DEF)

# cells, macros and the Metal5 straps, without the rails and upper straps that would hide the cells
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden $::env(IMAGE)
