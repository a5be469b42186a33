source $::env(MVR_ROOT)/flow/ties.tcl
source $::env(MVR_ROOT)/flow/pins.tcl
