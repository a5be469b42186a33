set ::clock_tree_built 1
source $::env(MVR_FUNC_SDC)

source $::env(MVR_ROOT)/flow/scan_leaf_order.tcl
source $::env(MVR_ROOT)/flow/cts_sram_branch.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(MVR_ROOT)/flow/report.tcl
stage_report 4_cts
