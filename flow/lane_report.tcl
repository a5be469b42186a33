set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(FLOW_DEF)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy { pin } {
  set block [ord::get_db_block]
  if { [get_property $pin is_port] } {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# wire of a path: the distance from each driver to the next cell's pin, summed along the path
proc path_wire { path } {
  set wire 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [expr { [get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]] }]
    set xy [pin_xy $pin]
    if { [llength $previous] && [lindex $previous 0] != $cell } {
      lassign [lindex $previous 1] x0 y0
      lassign $xy x1 y1
      incr wire [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous [list $cell $xy]
  }
  return [expr { double($wire) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc longest { paths } {
  set best {0.0 0.0 none}
  foreach path $paths {
    set wire [path_wire $path]
    if { $wire > [lindex $best 0] } {
      set best [list $wire [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

# overflow that global routing reported, by the centre of each gcell
set overflows {}
if { [info exists ::env(FLOW_CONGESTION)] } {
  set report [open $::env(FLOW_CONGESTION)]
  set congestion 0
  foreach line [split [read $report] "\n"] {
    if { [regexp {congestion:(\d+)} $line -> congestion] } {
      continue
    }
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend overflows [list [expr { ($x0 + $x1) / 2 * $dbu }] [expr { ($y0 + $y1) / 2 * $dbu }] $congestion]
    }
  }
  close $report
  puts [format "congestion: %d gcells over capacity by %d tracks in the whole block" [llength $overflows] \
    [tcl::mathop::+ 0 {*}[lmap overflow $overflows { lindex $overflow 2 }]]]
} else {
  puts "congestion: no report of global routing was read"
}

# srams of each lane, by hierarchy name
set lanes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(?:^|[./])u_lane_?(\d+)[./]} [$inst getName] -> lane] } {
    dict lappend lanes $lane $inst
  }
}

# For each lane: the farthest pair of its sram signal pins, and the longest wire along the worst
# paths into those pins, out of them, and ending anywhere in the lane.
dict for {lane srams} [lsort -stride 2 -index 0 $lanes] {
  set sums {}
  set differences {}
  set names {}
  set x0 1e12
  set x1 -1e12
  foreach sram $srams {
    lappend names [$sram getName]
    set x0 [expr { min($x0, [[$sram getBBox] xMin]) }]
    set x1 [expr { max($x1, [[$sram getBBox] xMax]) }]
    foreach iterm [$sram getITerms] {
      if { [[$iterm getMTerm] getSigType] == "SIGNAL" && [$iterm getNet] != "NULL" } {
        lassign [$iterm getAvgXY] found x y
        lappend sums [expr { $x + $y }]
        lappend differences [expr { $x - $y }]
      }
    }
  }
  set sums [lsort -integer $sums]
  set differences [lsort -integer $differences]
  set farthest [expr { max([lindex $sums end] - [lindex $sums 0], [lindex $differences end] - [lindex $differences 0]) / double($dbu) }]
  set cells [get_cells [lmap name $names { string map {\\ {}} $name }]]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  lassign [longest [find_timing_paths -to $inputs -path_delay max -group_path_count 2000 -endpoint_path_count 1]] \
    in_wire in_slack in_end
  lassign [longest [find_timing_paths -from $cells -path_delay max -group_path_count 2000 -endpoint_path_count 1]] \
    out_wire out_slack out_end
  set registers [lmap cell [all_registers -cells] { expr { [regexp "(?:^|\[./\])u_lane_?$lane\[./\]" [get_full_name $cell]] ? $cell : [continue] } }]
  lassign [longest [find_timing_paths -to $registers -path_delay max -group_path_count 2000 -endpoint_path_count 1]] \
    lane_wire lane_slack lane_end
  # the lane's region as the floorplan drew it: its tile column from the corridor to the core's top
  set core [$block getCoreArea]
  set y0 [expr { [$core yMin] + round($::env(MVR_CORRIDOR_HEIGHT) * $dbu) }]
  set y1 [$core yMax]
  set free [expr { double($x1 - $x0) * ($y1 - $y0) }]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      set dx [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
      set dy [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
      if { $dx > 0 && $dy > 0 } {
        set free [expr { $free - double($dx) * $dy }]
      }
    } elseif { ![[$inst getMaster] isFiller] } {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        set used [expr { $used + double([$box getDX]) * [$box getDY] }]
      }
    }
  }
  set edges 0
  set tracks 0
  foreach overflow $overflows {
    lassign $overflow x y congestion
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      incr edges
      incr tracks $congestion
    }
  }
  puts [format "lane %s: region %.0f um2 free, cells %.1f%%, %d gcells over capacity by %d tracks" $lane \
    [expr { $free / $dbu / $dbu }] [expr { 100 * $used / $free }] $edges $tracks]
  puts [format "loop lane %s: sram signal pins farthest apart %.0f um" $lane $farthest]
  puts [format "loop lane %s: into the srams %.0f um of wire (slack %.3f ns, %s)" $lane $in_wire $in_slack $in_end]
  puts [format "loop lane %s: out of the srams %.0f um of wire (slack %.3f ns, %s)" $lane $out_wire $out_slack $out_end]
  puts [format "loop lane %s: 2000 worst paths into the lane, longest %.0f um of wire (slack %.3f ns, %s)" $lane \
    $lane_wire $lane_slack $lane_end]
}
