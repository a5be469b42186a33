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
set style [expr { [info exists ::env(MVR_TILE_STYLE)] ? $::env(MVR_TILE_STYLE) : "pair" }]
set lane_count [expr { $style == "pair" ? 4 : [llength [lsearch -all -regexp $::env(MVR_TILES) {^lane_\d+$}]] }]
for { set lane 0 } { $lane < $lane_count } { incr lane } {
  if { ![dict exists $lanes $lane] || [llength [dict get $lanes $lane]] != 3 } {
    utl::error FLW 821 "lane $lane does not have three srams"
  }
}
if { [dict size $lanes] != $lane_count } {
  utl::error FLW 825 "the srams name [dict size $lanes] lanes, not $lane_count"
}
if { [llength $store] != 3 } {
  utl::error FLW 822 "the line store has [llength $store] srams, not three"
}
set pin_halo 4.0
set end_halo 10.0

if { $style == "pair" } {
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
} else {
  # Each tile has the first two of its srams upright on both sides of its band and the third lying
  # flat across its south or north end, every pin edge towards the band. A flat sram spans its
  # tile, so a tile is as wide as the sram is long, and the core width left over goes to the bands
  # by share. If the core is too narrow for that, the tiles with a flat sram at the north end give
  # up the width and their flat srams overhang the neighbouring columns.
  set master [[lindex $store 0] getMaster]
  set strip_width [expr { double([$master getHeight]) / $dbu }]
  set strip_length [expr { double([$master getWidth]) / $dbu }]
  set channel $::env(MVR_END_CHANNEL)
  set tiles {}
  set shares 0.0
  set raised 0
  foreach {name end share} $::env(MVR_TILES) {
    set srams [expr { $name == "line_store" ? $store : [dict get $lanes [string range $name 5 end]] }]
    lappend tiles [list $name [lsort -command by_name $srams] $end $share]
    set shares [expr { $shares + $share }]
    incr raised [expr { $end == "north" }]
  }
  set left_over [expr { $core_width - [llength $tiles] * $strip_length }]
  puts [format "macros: core width %.2f less %d flat srams of %.2f um leaves %.2f um" \
    $core_width [llength $tiles] $strip_length $left_over]

  # The south ends stand on the corridor. Every strip stands at one height, because the backs of
  # neighbouring tiles' strips meet, and their Metal4 supply bars, which reach the back edge, short
  # where the strips are offset. A north end lies above its strips by the channel, which also
  # clears the other tiles' strips by their end keep-out and its own pin keep-out.
  proc half_row_above { y bottom row } {
    return [expr { $bottom + (ceil(($y - $bottom) / $row - 0.5) + 0.5) * $row }]
  }
  set corridor_top [expr { $core_bottom + $::env(MVR_CORRIDOR_HEIGHT) }]
  set south_flat_y [half_row_above $corridor_top $core_bottom $row_height]
  set strip_y [half_row_above [expr { $south_flat_y + $strip_width + $channel }] $core_bottom $row_height]
  set north_flat_y [half_row_above [expr { $strip_y + $strip_length + max($channel, $end_halo + $pin_halo) }] \
    $core_bottom $row_height]
  if { $north_flat_y + $strip_width > $core_bottom + $core_height } {
    utl::error FLW 826 [format "a raised tile reaches %.2f um, above the core" [expr { $north_flat_y + $strip_width }]]
  }

  set west_x $core_left
  set index 0
  foreach tile $tiles {
    lassign $tile name srams end share
    if { $left_over >= 0 } {
      set width [expr { $strip_length + $left_over * $share / $shares }]
    } elseif { $end == "north" } {
      set width [expr { $strip_length + $left_over / $raised }]
    } else {
      set width $strip_length
    }
    if { $index == [llength $tiles] - 1 } {
      set next_x [expr { floor(($core_left + $core_width) / $site_width) * $site_width }]
    } else {
      set next_x [expr { ceil(($west_x + $width) / $site_width) * $site_width }]
    }
    set east_x [expr { $next_x - $strip_width }]
    set band [expr { $east_x - $west_x - $strip_width }]
    if { $band < 150 } {
      utl::error FLW 823 [format "%s leaves only %.0f um for its band" $name $band]
    }
    set flat_x [expr { round(($west_x + $next_x - $strip_length) / 2 / $site_width) * $site_width }]
    set flat_x [expr { max(ceil($core_left / $site_width) * $site_width,
      min(floor(($core_left + $core_width - $strip_length) / $site_width) * $site_width, $flat_x)) }]
    if { $end == "south" } {
      set flat [list $flat_x $south_flat_y MX]
    } else {
      set flat [list $flat_x $north_flat_y R0]
    }
    puts [format "macros: %s from x %.2f to %.2f, band %.2f um wide, strips from y %.2f, flat sram at %.2f %.2f" \
      $name $west_x $next_x $band $strip_y $flat_x [lindex $flat 1]]

    # R90 turns the pin edge east and R270 west, MX north and R0 south
    foreach sram $srams place [list [list $west_x $strip_y R90] [list $east_x $strip_y R270] $flat] {
      lassign $place x y orient
      $sram setOrient $orient
      $sram setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $sram setPlacementStatus FIRM
    }
    set west_x $next_x
    incr index
  }
}

# the pin edge must face the band: A_CLK lies on it
proc upright { inst } {
  return [expr { [$inst getOrient] in {R90 R270 MXR90 MYR90} }]
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  if { [upright $inst] } {
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set facing [expr { $pin_x > $centre ? "east" : "west" }]
    set wanted [expr { [$inst getOrient] == "R90" ? "east" : "west" }]
  } else {
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set facing [expr { $pin_y > $centre ? "north" : "south" }]
    set wanted [expr { [$inst getOrient] in {MX R180} ? "north" : "south" }]
  }
  if { $facing != $wanted } {
    utl::error FLW 824 "[$inst getName] faces its pins $facing, not $wanted"
  }
}

# keep-outs: a channel for pin access along the pin edge, and room at the srams' ends,
# both as halos and as blockages, since rows are cut at the sram's edge alone
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [upright $inst] } {
    set left [expr { [$inst getOrient] == "R270" ? $pin_halo : 0 }]
    set right [expr { [$inst getOrient] == "R90" ? $pin_halo : 0 }]
    set bottom $end_halo
    set top $end_halo
  } else {
    set left $end_halo
    set right $end_halo
    set bottom [expr { [$inst getOrient] in {MX R180} ? 0 : $pin_halo }]
    set top [expr { [$inst getOrient] in {MX R180} ? $pin_halo : 0 }]
  }
  odb::dbBox_create $inst [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
  set box [$inst getBBox]
  set x0 [expr { double([$box xMin]) / $dbu }]
  set y0 [expr { double([$box yMin]) / $dbu }]
  set x1 [expr { double([$box xMax]) / $dbu }]
  set y1 [expr { double([$box yMax]) / $dbu }]
  if { [upright $inst] } {
    create_blockage -region [list [expr { $x0 - $left }] [expr { $y0 - $end_halo }] [expr { $x1 + $right }] $y0]
    create_blockage -region [list [expr { $x0 - $left }] $y1 [expr { $x1 + $right }] [expr { $y1 + $end_halo }]]
    if { $left > 0 } {
      create_blockage -region [list [expr { $x0 - $left }] $y0 $x0 $y1]
    } else {
      create_blockage -region [list $x1 $y0 [expr { $x1 + $right }] $y1]
    }
  } else {
    create_blockage -region [list [expr { $x0 - $end_halo }] [expr { $y0 - $bottom }] $x0 [expr { $y1 + $top }]]
    create_blockage -region [list $x1 [expr { $y0 - $bottom }] [expr { $x1 + $end_halo }] [expr { $y1 + $top }]]
    if { $bottom > 0 } {
      create_blockage -region [list $x0 [expr { $y0 - $bottom }] $x1 $y0]
    } else {
      create_blockage -region [list $x0 $y1 $x1 [expr { $y1 + $top }]]
    }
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
