set clock_tree_built 1
source flow/top/setup.tcl
source flow/common/finish.tcl
finish_level
