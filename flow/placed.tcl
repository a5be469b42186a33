set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_placed_regions.rpt w]

proc area { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu }]
}

proc overlap { a b } {
  set dx [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
  set dy [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy / $dbu / $dbu : 0.0 }]
}

# utilization over the core, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + [area [$inst getBBox]] }]
  } elseif { ![[$inst getMaster] isFiller] } {
    set cell_area [expr { $cell_area + [area [$inst getBBox]] }]
  }
}
set line [format "placed: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr { 100 * ($cell_area + $macro_area) / [area [$block getCoreArea]] }]]
puts $line
puts $report $line

# density of each region: its own cells, and all cells whose centre lies in it, over its free area
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set free [area $box]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set free [expr { $free - [overlap $box [$inst getBBox]] }]
    }
  }
  set own 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set own [expr { $own + [area [$inst getBBox]] }]
    }
  }
  set inside 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set inside [expr { $inside + [area $cell] }]
    }
  }
  set line [format "region %-16s free %9.0f um2, own cells %5.1f%%, all cells %5.1f%%" [$region getName] $free \
    [expr { 100 * $own / $free }] [expr { 100 * $inside / $free }]]
  puts $line
  puts $report $line
}

# worst setup slack and its total at the slow corner, for each clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst_end [find_timing_paths -path_group $name -group_path_count 1 -corner slow -path_delay max]
  set worst [expr { [llength $worst_end] ? [format %.3f [get_property $worst_end slack]] : "none" }]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -corner slow -path_delay max] {
    set total [expr { $total + [get_property $end slack] }]
    incr failing
  }
  set line [format "timing %-10s slow corner: worst slack %s ns, total negative %.3f ns over %d endpoints" \
    $name $worst $total $failing]
  puts $line
  puts $report $line
}
close $report
