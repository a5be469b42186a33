source $::env(MVR_ROOT)/flow/regions.tcl
source $::env(MVR_ROOT)/flow/ties_release.tcl

# scan enable held from the placer's repair until its own tree is built
source $::env(MVR_ROOT)/flow/scan_enable_net.tcl
foreach net [lindex [scan_enable_network [ord::get_db_block]] 0] {
  $net setDoNotTouch 1
}
