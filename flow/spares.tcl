# Spare gates for metal-only changes, in clusters named spare_<unit>_<cluster>_<cell>. Each unit
# takes clusters in proportion to its cell area. Every input will be tied low by tie cells of its
# own cluster and every output is left unloaded. The clusters are placed among their unit's cells
# after global placement and fixed after detailed placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cluster_masters [lmap name $::env(MVR_SPARE_CLUSTER) { $db findMaster $name }]
set cluster_area 0.0
foreach master $cluster_masters {
  set cluster_area [expr { $cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# cell area by unit
set unit_area [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set total_area [expr { $total_area + $area }]
  if { [regexp {(?:^|[./])u_(ingest|line_store|lane_\d+|packer|pass_through)[./]} [$inst getName] -> unit] } {
    if { ![dict exists $unit_area $unit] } {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr { [dict get $unit_area $unit] + $area }]
  }
}
set clusters [expr { round($::env(MVR_SPARE_SHARE) * $total_area / $cluster_area) }]

# Inputs stay open until the clusters are placed, and the cells are held dont_touch, so that
# neither dead logic removal nor buffer removal takes them.
set tie_master [$db findMaster sg13g2_tielo]
set spare_count 0
foreach unit [lsort [dict keys $unit_area]] {
  set count [expr { max(1, round($clusters * [dict get $unit_area $unit] / $total_area)) }]
  for { set cluster 0 } { $cluster < $count } { incr cluster } {
    set prefix "spare_${unit}_$cluster"
    set index 0
    set pins 0
    foreach master $cluster_masters {
      set inst [odb::dbInst_create $block $master "${prefix}_[regsub {^sg13g2_} [$master getName] {}]_$index"]
      $inst setDoNotTouch 1
      foreach mterm [$master getMTerms] {
        incr pins [expr { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" }]
      }
      incr index
      incr spare_count
    }
    for { set tie 0 } { $tie * $::env(MVR_TIE_FANOUT) < $pins } { incr tie } {
      [odb::dbInst_create $block $tie_master "tielo_${prefix}_$tie"] setDoNotTouch 1
    }
  }
  puts [format "spares: %s, %.0f um2 of cells, %d clusters" $unit [dict get $unit_area $unit] $count]
}
puts [format "spares: %d cells in clusters of %.1f um2, %.2f%% of %.0f um2" $spare_count $cluster_area \
  [expr { 100.0 * $spare_count / [llength $cluster_masters] * $cluster_area / $total_area }] $total_area]
