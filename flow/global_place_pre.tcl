source $::env(MVR_ROOT)/flow/regions.tcl
source $::env(MVR_ROOT)/flow/ties_release.tcl
