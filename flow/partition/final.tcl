set clock_tree_built 1
source flow/partition/setup.tcl
source flow/common/finish.tcl
finish_level
