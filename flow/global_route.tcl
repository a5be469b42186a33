# Over an sram only Metal5 is open to signals, and the via stacks from the straps to the sram's
# supply pins take about half of its tracks there, so the router counts that half as used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($edge) / $dbu }}] \
      -layer Metal5 -adjustment 0.5
  }
}
