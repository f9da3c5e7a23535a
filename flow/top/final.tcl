set clock_tree_built 1
source flow/top/setup.tcl
source flow/common/finish.tcl
finish_level

# worst setup and hold paths of each mode at each corner, a report a mode
# the cuts of the paths to scan_out and from scan_in are taken back before shift is read, because func and
# bist make them and reading shift on top of them keeps them
foreach mode {func shift bist} {
  if {$mode eq "shift"} {
    unset_path_exceptions -to [get_ports scan_out*]
    unset_path_exceptions -setup -from [get_ports scan_in*]
  }
  read_mode $mode
  set file $::build_dir/reports/${::stage}_${mode}_paths.txt
  close [open $file w]
  foreach corner [dict keys $::corner_capacitance] {
    set setup [format %.3f [worst_slack -corner $corner -max]]
    set hold [format %.3f [worst_slack -corner $corner -min]]
    puts_to $file "$corner: setup $setup ns, hold $hold ns"
  }
  foreach corner [dict keys $::corner_capacitance] {
    foreach {check side} {setup max hold min} {
      puts_to $file "\n$corner, $check"
      report_checks -path_delay $side -corner $corner -group_path_count 10 -format end >> $file
      report_checks -path_delay $side -corner $corner -group_path_count 1 -fields {slew capacitance fanout} >> $file
    }
  }
}
