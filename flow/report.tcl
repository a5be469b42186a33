proc area { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu }]
}

# utilization, density of the former regions and slack of each clock, for the run records
proc stage_report { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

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
  lappend lines [format "%s: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $stage $cell_area $macro_area \
    [expr { 100 * ($cell_area + $macro_area) / [area [$block getCoreArea]] }]]

  # density of each former region over its free area, and for a lane the share of its cells outside it
  foreach property [odb::dbProperty_getProperties $block] {
    if { ![regexp {^region (.*)$} [$property getName] -> name] } {
      continue
    }
    lassign [$property getValue] x0 y0 x1 y1
    set free [expr { double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
    set inside 0.0
    set own 0
    set strays 0
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { [[$inst getMaster] isBlock] } {
        set dx [expr { min([$cell xMax], $x1) - max([$cell xMin], $x0) }]
        set dy [expr { min([$cell yMax], $y1) - max([$cell yMin], $y0) }]
        if { $dx > 0 && $dy > 0 } {
          set free [expr { $free - double($dx) * $dy / $dbu / $dbu }]
        }
        continue
      }
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      set in [expr { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 }]
      if { $in } {
        set inside [expr { $inside + [area $cell] }]
      }
      if { [regexp {^lane_(\d+)$} $name -> lane] && [regexp "(?:^|\[./\])u_lane_?$lane\[./\]" [$inst getName]] } {
        incr own
        incr strays [expr { !$in }]
      }
    }
    lappend lines [format "region %-16s free %9.0f um2, cells %5.1f%%, own cells outside %d of %d" $name $free \
      [expr { 100 * $inside / $free }] $strays $own]
  }

  # worst slack and its total for each clock: setup at the slow corner, hold at both
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {check corner} {max slow min slow min fast} {
      set worst_end [find_timing_paths -path_group $name -group_path_count 1 -corner $corner -path_delay $check]
      set worst [expr { [llength $worst_end] ? [format %.3f [get_property $worst_end slack]] : "none" }]
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -corner $corner -path_delay $check] {
        set total [expr { $total + [get_property $end slack] }]
        incr failing
      }
      lappend lines [format "timing %-10s %s %s corner: worst slack %s ns, total negative %.3f ns over %d endpoints" \
        $name [expr { $check == "max" ? "setup" : "hold" }] $corner $worst $total $failing]
    }
  }

  set report [open $::env(REPORTS_DIR)/mvr_$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
