# views and the placed top
foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
foreach liberty $::env(GRID_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(GRID_DEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set ::clock_tree_built 0
source $::env(GRID_SDC)

# the top's own cells at one activity, scaled so that with the SRAMs they draw the load's figure
set sram_watts [expr {$::env(GRID_SRAM_MW) / 1000.0}]
set own_watts [expr {$::env(GRID_OWN_MW) / 1000.0}]
set partition_watts [expr {$::env(GRID_PARTITION_MW) / 1000.0}]
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  } elseif {[$master isBlock]} {
    lappend partitions $inst
  }
}
set logic_watts [expr {$own_watts - [llength $srams] * $sram_watts}]
set activity 0.1
set_power_activity -global -activity $activity
set cells 0.0
foreach inst [sta::network_leaf_instances] {
  if {[string match *_partition [get_property $inst ref_name]] || [string match RM_* [get_property $inst ref_name]]} continue
  set cells [expr {$cells + [lindex [sta::instance_power $inst $scene] 3]}]
}
set activity [expr {$activity * $logic_watts / $cells}]
set_power_activity -global -activity $activity
puts "ACTIVITY $activity for [format %.1f [expr {$logic_watts * 1000}]] mW of logic"

# the SRAMs and partitions at the load's figures, over what the timer gives them
foreach inst $srams {
  psm::set_inst_power $inst $scene [expr {$sram_watts - [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
}
foreach inst $partitions {
  psm::set_inst_power $inst $scene $partition_watts
}

# each rail fed at its taps
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(GRID_OUT)/$net.voltage.csv -enable_em -em_outfile $::env(GRID_OUT)/$net.current.csv
}
