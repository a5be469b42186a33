set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core xMax] - [$core xMin]) / $dbu }]
set core_height [expr { double([$core yMax] - [$core yMin]) / $dbu }]
set site_width 0.48
set row_height 3.78

proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}

# srams by master, sorted into their lanes and the line store by hierarchy name
set lanes [dict create]
set store {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  if { [regexp {(?:^|[./])u_lane_?(\d+)[./]} [$inst getName] -> lane] } {
    dict lappend lanes $lane $inst
  } else {
    lappend store $inst
  }
}
foreach lane {0 1 2 3} {
  if { ![dict exists $lanes $lane] || [llength [dict get $lanes $lane]] != 3 } {
    utl::error FLW 821 "lane $lane does not have three srams"
  }
}
if { [llength $store] != 3 } {
  utl::error FLW 822 "the line store has [llength $store] srams, not three"
}

# tiles from west to east, with their shares of the band width
set tiles [list \
  [list lane_0 [lsort -command by_name [dict get $lanes 0]] 250] \
  [list lane_1 [lsort -command by_name [dict get $lanes 1]] 250] \
  [list line_store [lsort -command by_name $store] 200] \
  [list lane_2 [lsort -command by_name [dict get $lanes 2]] 250] \
  [list lane_3 [lsort -command by_name [dict get $lanes 3]] 250]]
set shares 0
foreach tile $tiles {
  incr shares [lindex $tile 2]
}

# upright strips, so the sram's height is the strip's width
set master [[lindex $store 0] getMaster]
set strip_width [expr { double([$master getHeight]) / $dbu }]
set strip_length [expr { double([$master getWidth]) / $dbu }]
set band_total [expr { $core_width - 2 * [llength $tiles] * $strip_width }]
if { $band_total < 150 * [llength $tiles] } {
  utl::error FLW 823 [format "the core leaves only %.0f um for the bands" $band_total]
}
puts [format "macros: core width %.2f less %d strips of %.2f um leaves %.2f um of bands" \
  $core_width [expr { 2 * [llength $tiles] }] $strip_width $band_total]
set middle [expr { $core_bottom + $core_height / 2 }]
set field_bottom [expr { $middle - $strip_length }]
puts [format "macros: strips centred at y %.2f leave %.2f um bands to the north and south" \
  $middle [expr { $field_bottom - $core_bottom }]]

# tiles abut: each starts on the site grid, and its east column ends where the next tile starts.
# Even tiles have the stacked pair on the west and the single on the east, odd tiles are mirrored.
set x $core_left
set west_x $core_left
set index 0
foreach tile $tiles {
  lassign $tile name srams share
  set x [expr { $x + 2 * $strip_width + $band_total * $share / $shares }]
  if { $index == [llength $tiles] - 1 } {
    set next_x [expr { floor(($core_left + $core_width) / $site_width) * $site_width }]
  } else {
    set next_x [expr { ceil($x / $site_width) * $site_width }]
  }
  set east_x [expr { $next_x - $strip_width }]
  if { $index % 2 == 0 } {
    set columns [list [lrange $srams 0 1] $west_x R90 [lrange $srams 2 2] $east_x R270]
  } else {
    set columns [list [lrange $srams 0 0] $west_x R90 [lrange $srams 1 2] $east_x R270]
  }
  puts [format "macros: %s from x %.2f to %.2f, band %.2f um wide" $name $west_x $next_x \
    [expr { $east_x - $west_x - $strip_width }]]

  # R90 turns the pin edge east and R270 west, towards the band in both cases. A column starts
  # half a row off the row grid, since a rail on its edge would overlap the sram's Metal1.
  foreach {column column_x orient} $columns {
    set y [expr { $middle - [llength $column] * $strip_length / 2 }]
    set y [expr { $core_bottom + (round(($y - $core_bottom) / $row_height - 0.5) + 0.5) * $row_height }]
    foreach sram $column {
      $sram setOrient $orient
      $sram setLocation [expr { round($column_x * $dbu) }] [expr { round($y * $dbu) }]
      $sram setPlacementStatus FIRM
      set y [expr { $y + $strip_length }]
    }
  }
  set west_x $next_x
  incr index
}

# the pin edge must face the band: A_CLK lies on it
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin_x [lindex [[$inst findITerm A_CLK] getAvgXY] 1]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set facing [expr { $pin_x > $centre ? "east" : "west" }]
  set wanted [expr { [$inst getOrient] == "R90" ? "east" : "west" }]
  if { $facing != $wanted } {
    utl::error FLW 824 "[$inst getName] faces its pins $facing, not $wanted"
  }
}

# keep-outs: a channel for pin access along the pin edge, and room at the strips' ends,
# both as halos and as blockages, since rows are cut at the sram's edge alone
set pin_halo 4.0
set end_halo 10.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set left [expr { [$inst getOrient] == "R270" ? $pin_halo : 0 }]
  set right [expr { [$inst getOrient] == "R90" ? $pin_halo : 0 }]
  odb::dbBox_create $inst [expr { round($left * $dbu) }] [expr { round($end_halo * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($end_halo * $dbu) }]
  set box [$inst getBBox]
  set x0 [expr { double([$box xMin]) / $dbu }]
  set y0 [expr { double([$box yMin]) / $dbu }]
  set x1 [expr { double([$box xMax]) / $dbu }]
  set y1 [expr { double([$box yMax]) / $dbu }]
  create_blockage -region [list [expr { $x0 - $left }] [expr { $y0 - $end_halo }] [expr { $x1 + $right }] $y0]
  create_blockage -region [list [expr { $x0 - $left }] $y1 [expr { $x1 + $right }] [expr { $y1 + $end_halo }]]
  if { $left > 0 } {
    create_blockage -region [list [expr { $x0 - $left }] $y0 $x0 $y1]
  } else {
    create_blockage -region [list $x1 $y0 [expr { $x1 + $right }] $y1]
  }
}

# the corridor keeps its rows mostly free, except where the pass-through stages sit
set corridor_top [expr { $core_bottom + $::env(MVR_CORRIDOR_HEIGHT) }]
set core_right [expr { $core_left + $core_width }]
set window 300.0
set stage_1 [expr { $core_left + $core_width / 3 }]
set stage_2 [expr { $core_left + 2 * $core_width / 3 }]
foreach {from to} [list $core_left [expr { $stage_1 - $window / 2 }] \
  [expr { $stage_1 + $window / 2 }] [expr { $stage_2 - $window / 2 }] \
  [expr { $stage_2 + $window / 2 }] $core_right] {
  create_blockage -region [list $from $core_bottom $to $corridor_top] -max_density 30
}
