source flow/partition/setup.tcl
source flow/common/scan.tcl
source $::env(SIZES)
set block [ord::get_db_block]

# die and core from the synthesized area at 62%
lassign [dict get $sizes partition core] core_width core_height
set margin_x [dict get $sizes partition margin x]
set margin_y [dict get $sizes partition margin y]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl

# history SRAMs, one a channel, in two rows along the north and south edges with their pins facing the
# channels between the rows; the north row takes the lower channel numbers, west to east, and the larger half
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set north_count [expr {([llength $srams] + 1) / 2}]
set site_width 0.48
set row_height 3.78
set north_y [expr {$margin_y + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set south_y $margin_y
set index 0
foreach inst $srams {
  if {$index < $north_count} {
    set count $north_count
    set column $index
    set y $north_y
    set orientation R0
  } else {
    set count [expr {[llength $srams] - $north_count}]
    set column [expr {$index - $north_count}]
    set y $south_y
    set orientation MX
  }
  set gap [expr {($core_width - $count * $sram_width) / ($count + 1)}]
  set x [expr {$margin_x + round(($gap + $column * ($sram_width + $gap)) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# keep-outs: rows stop 10 um beside an SRAM and 20 um before its pin edge
set halo_x 10.0
set halo_y 20.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins on the west and east edges between the SRAM rows
# each upstream port on the west edge faces its downstream twin on the east edge at the same height, so the
# two partitions of a row join by straight wires across their channel
set band_bottom [expr {$south_y + $sram_height + $halo_y + 10}]
set band_top [expr {$north_y - $halo_y - 10}]
set west_only [list clk rst_n partition_id* scan_en test_mode scan_in* scan_out* bist_start bist_done bist_fail]
set paired [list cfg_req_in_* cfg_rsp_out_* nulled_in_* dump_in_*]
set rows {}
foreach pattern [list {*}[lrange $paired 0 1] {*}$west_only {*}[lrange $paired 2 3]] {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend rows $name
  }
}
set pitch [expr {($band_top - $band_bottom) / ([llength $rows] - 1)}]
set track 0.42
set y $band_top
foreach name $rows {
  set y_on_track [expr {round($y / $track) * $track}]
  place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y_on_track] -pin_size {0.8 0.2}
  set twin [string map {_in_ _out_ _out_ _in_} $name]
  if {$twin ne $name && [$block findBTerm $twin] ne "NULL"} {
    place_pin -pin_name $twin -layer Metal3 -location [list [expr {$die_width - 0.4}] $y_on_track] -pin_size {0.8 0.2}
  }
  set y [expr {$y - $pitch}]
}

# scan flip-flops, before the grid
swap_scan_flops scan_en {}

# settings that the floorplan check holds the placed design to
set east [list nulled_out_* cfg_req_out_* cfg_rsp_in_* dump_out_*]
write_settings [dict create \
  level partition utilization 0.62 halo [list $halo_x $halo_y] \
  srams [llength $srams] sram_north R0 sram_south MX pin_layer Metal3 \
  west [concat $paired $west_only] east $east \
  top_routing_layer $top_routing_layer chains 8 chain_limit 2000]

report_stage
save_stage
