source $::env(MVR_ROOT)/flow/report.tcl
stage_report 3_place
