if { [info exists ::env(MVR_CAPTURE_SRAMS)] } {
  source $::env(MVR_ROOT)/flow/capture_place.tcl
}
if { [info exists ::env(MVR_PULL_BUFFERS)] } {
  source $::env(MVR_ROOT)/flow/buffer_pull.tcl
}
if { [info exists ::env(MVR_RESIDUAL_REACH)] && $::env(MVR_RESIDUAL_REACH) ne "" } {
  source $::env(MVR_ROOT)/flow/residual_place.tcl
}
source $::env(MVR_ROOT)/flow/scan_stitch.tcl
if { [info exists ::env(MVR_SPARE_SHARE)] } {
  source $::env(MVR_ROOT)/flow/spares_place.tcl
}
source $::env(MVR_ROOT)/flow/ties_place.tcl
source $::env(MVR_ROOT)/flow/scan_enable_tree.tcl

# The lane regions guide global placement only. Repair and clock buffers join no group, and
# legalization would drive every such cell out of a region, so the regions go now and their
# boxes stay behind as properties for the density report.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create $block "region [$region getName]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
