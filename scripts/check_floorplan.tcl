set failures 0

proc result { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc width_of { box } {
  return [um [expr { [$box xMax] - [$box xMin] }]]
}

proc height_of { box } {
  return [um [expr { [$box yMax] - [$box yMin] }]]
}

proc side { box die } {
  set gap 1000
  if { [$box yMax] >= [$die yMax] - $gap } { return north }
  if { [$box yMin] <= [$die yMin] + $gap } { return south }
  if { [$box xMin] <= [$die xMin] + $gap } { return west }
  if { [$box xMax] >= [$die xMax] - $gap } { return east }
  return inside
}

proc is_sram { inst } {
  return [expr { [[$inst getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist" }]
}

proc check_design { } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # outline
  set width [width_of $die]
  set height [height_of $die]
  set aspect [expr { $width / $height }]
  result [expr { $aspect >= 1.49 && $aspect <= 1.51 }] outline_aspect [format "%.2f x %.2f um, aspect %.3f" $width $height $aspect]
  result [expr { $width * $height <= 7.0e6 }] outline_area [format "%.3f mm2, limit 7 mm2" [expr { $width * $height / 1e6 }]]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr { [width_of $box] * [height_of $box] }]
    if { [[$inst getMaster] isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![[$inst getMaster] isFiller] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set utilization [expr { 100 * ($cell_area + $macro_area) / ([width_of $core] * [height_of $core]) }]
  if { $::env(FLOW_STAGE) == "floorplan" } {
    result [expr { abs($utilization - 62.0) <= 2.0 }] start_utilization [format "%.1f%%, target 62%% within 2 points" $utilization]
  } else {
    puts [format "NOTE utilization: %.1f%% after %s" $utilization $::env(FLOW_STAGE)]
  }

  # macros: the level's srams on the manufacturing grid, upright strips and flat ones, pins towards
  # free core area
  set expected [expr { [info exists ::env(FLOW_SRAMS)] ? $::env(FLOW_SRAMS) : 15 }]
  set expected_flat [expr { [info exists ::env(FLOW_FLAT_SRAMS)] ? $::env(FLOW_FLAT_SRAMS) : 0 }]
  set srams [lmap inst [$block getInsts] { expr { [is_sram $inst] ? $inst : [continue] } }]
  set keepouts {}
  result [expr { [llength $srams] == $expected }] macro_count "[llength $srams] srams, $expected expected"
  set grid [expr { round(0.005 * [$block getDbUnitsPerMicron]) }]
  set flat 0
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set orient [$sram getOrient]
    lassign [$sram getLocation] x y
    result [expr { $x % $grid == 0 && $y % $grid == 0 && [$sram getPlacementStatus] in {FIRM LOCKED COVER FIXED} }] \
      macro_placed "$name at [um $x] [um $y], [$sram getPlacementStatus]"
    set upright [expr { $orient in {R90 R270 MXR90 MYR90} }]
    if { $upright } {
      result 1 macro_upright "$name $orient"
    } else {
      incr flat
    }

    # the pin edge is the one nearest A_CLK, and a point just beyond it must be free core area
    set pin [[$sram findITerm A_CLK] getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances [list east [expr { abs([$box xMax] - $pin_x) }] west [expr { abs($pin_x - [$box xMin]) }] \
      north [expr { abs([$box yMax] - $pin_y) }] south [expr { abs($pin_y - [$box yMin]) }]]
    set facing [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set probe_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set probe_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    switch $facing {
      east { set probe_x [expr { [$box xMax] + 2000 }] }
      west { set probe_x [expr { [$box xMin] - 2000 }] }
      north { set probe_y [expr { [$box yMax] + 2000 }] }
      south { set probe_y [expr { [$box yMin] - 2000 }] }
    }
    set free [expr { $probe_x > [$core xMin] && $probe_x < [$core xMax] && $probe_y > [$core yMin] && $probe_y < [$core yMax] }]
    foreach other $srams {
      set obox [$other getBBox]
      if { $probe_x >= [$obox xMin] && $probe_x <= [$obox xMax] && $probe_y >= [$obox yMin] && $probe_y <= [$obox yMax] } {
        set free 0
      }
    }
    result [expr { $free && ($upright == ($facing in {east west})) }] macro_pins_face_band "$name pins face $facing"

    # keep-outs: hard blockages along the pin edge and at both ends, and no cell in them
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch $facing {
      east { set zones [list [list $x1 $y0 [expr { $x1 + 4000 }] $y1]] }
      west { set zones [list [list [expr { $x0 - 4000 }] $y0 $x0 $y1]] }
      north { set zones [list [list $x0 $y1 $x1 [expr { $y1 + 4000 }]]] }
      south { set zones [list [list $x0 [expr { $y0 - 4000 }] $x1 $y0]] }
    }
    if { $upright } {
      lappend zones [list $x0 [expr { $y0 - 10000 }] $x1 $y0] [list $x0 $y1 $x1 [expr { $y1 + 10000 }]]
    } else {
      lappend zones [list [expr { $x0 - 10000 }] $y0 $x0 $y1] [list $x1 $y0 [expr { $x1 + 10000 }] $y1]
    }
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if { [$blockage getMaxDensity] == 0 && ![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0
             && [$area xMax] >= $x1 && [$area yMax] >= $y1 } {
          set covered 1
        }
      }
      lappend keepouts $zone
      result $covered keepout_blockage "$name keep-out [um $x0] [um $y0] [um $x1] [um $y1]"
    }
  }
  result [expr { $flat == $expected_flat }] macro_flat "$flat flat srams, $expected_flat expected"

  # srams whose sides meet must stand level, since their supply bars reach the edge and short
  set offset {}
  foreach west $srams {
    foreach east $srams {
      set a [$west getBBox]
      set b [$east getBBox]
      if { [$a xMax] == [$b xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]
           && ([$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]) } {
        lappend offset "[$west getName] [$east getName]"
      }
    }
  }
  result [expr { [llength $offset] == 0 }] macro_abutment "[llength $offset] pairs of srams meet out of level [lrange $offset 0 1]"
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "UNPLACED" } {
      continue
    }
    set cell [$inst getBBox]
    foreach zone $keepouts {
      lassign $zone x0 y0 x1 y1
      if { [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1 } {
        incr intruders
      }
    }
  }
  result [expr { $intruders == 0 }] keepout_cells "$intruders cells inside sram keep-outs"
  set corridor 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box yMin] == [$core yMin] && [height_of $box] <= 120.01 && [$blockage getMaxDensity] > 0 } {
      incr corridor
    }
  }
  result [expr { $corridor > 0 }] keepout_corridor "$corridor partial blockages in the corridor"

  # pins: side by prefix, the pass-through in the corridor and straight across, layers up to Metal5
  set wrong {}
  set levels {}
  set heights [dict create]
  set corridor_top [expr { [$core yMin] + 120000 }]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$bterm getBBox]
    set at [side $box $die]
    switch -regexp -- $name {
      {^north_|^clk_core$|^rst_core_n$} { set want north }
      {^south_|^scan_} { set want south }
      {^pass_w_|^clk_fabric$} { set want west }
      {^pass_e_} { set want east }
      default { set want unknown }
    }
    if { $at != $want } {
      lappend wrong "$name on $at, not $want"
    }
    if { [regexp {^pass_|^clk_fabric$} $name] && [$box yMax] > $corridor_top } {
      lappend wrong "$name above the corridor"
    }
    if { [regexp {^pass_([we])_(.*)$} $name -> edge bit] } {
      dict lappend heights $bit [$box yMin]
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if { $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5} } {
          lappend levels "$name on $layer"
        }
      }
    }
  }
  result [expr { [llength $wrong] == 0 }] pin_sides "[llength $wrong] misplaced [lrange $wrong 0 4]"
  result [expr { [llength $levels] == 0 }] pin_layers "[llength $levels] off Metal1 to Metal5 [lrange $levels 0 4]"
  set crooked {}
  dict for {bit ys} $heights {
    if { [llength $ys] != 2 || [lindex $ys 0] != [lindex $ys 1] } {
      lappend crooked $bit
    }
  }
  result [expr { [llength $crooked] == 0 && [dict size $heights] > 0 }] pass_straight \
    "[dict size $heights] pass-through rows, [llength $crooked] not level [lrange $crooked 0 4]"

  # layers: no signal wire above Metal5, and nothing at all on TopMetal2
  set high 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5 } {
        incr high
      }
    }
  }
  result [expr { $high == 0 }] signal_layers "$high signal shapes above Metal5"
  set top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] && [[$shape getTechLayer] getName] == "TopMetal2" } {
          incr top
        }
      }
    }
  }
  result [expr { $top == 0 }] supply_layers "$top supply shapes on TopMetal2"
  set config [open $::env(FLOW_CONFIG)]
  set text [read $config]
  close $config
  result [regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $text] routing_setting "flow's top routing layer"

  # every sram supply pin on its net and joined to the grid
  set open {}
  foreach sram $srams {
    foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
      set iterm [$sram findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $net } {
        lappend open "[$sram getName]/$pin"
      }
    }
  }
  result [expr { [llength $open] == 0 }] sram_supply_nets "[llength $open] pins off their net [lrange $open 0 3]"
  foreach net {VDD VSS} {
    set failed [catch { check_power_grid -net $net } message]
    result [expr { !$failed }] supply_grid_$net [expr { $failed ? $message : "every shape and pin connected" }]
  }

  if { $::env(FLOW_STAGE) != "floorplan" } {
    check_chains $block
  }
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach pin {CLK A} {
          if { [[$iterm getInst] findITerm $pin] != "NULL" } {
            set next [[[$iterm getInst] findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# the flop or port that feeds a net through buffers and inverters, and how often it is inverted
proc source_of { net } {
  set key [$net getId]
  if { [dict exists $::source_cache $key] } {
    return [dict get $::source_cache $key]
  }
  dict set ::source_cache $key [trace_source $net]
  return [dict get $::source_cache $key]
}
set ::source_cache [dict create]

proc trace_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 256 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_sdf} $master] } {
          return [list flop $inst $inversions]
        }
        if { [regexp {^sg13g2_(buf|inv)_} $master -> kind] } {
          set next [[$inst findITerm A] getNet]
          incr inversions [expr { $kind == "inv" }]
        }
      }
    }
    set net $next
  }
  return {}
}

proc check_chains { block } {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_sdf} $master] } {
      lappend flops $inst
    } elseif { [regexp {^sg13g2_df} $master] } {
      incr plain
    }
  }
  result [expr { $plain == 0 }] scan_flops "[llength $flops] scan flops, $plain plain flops"

  # each flop's successor, from the source of its scan input
  set next [dict create]
  set heads [dict create]
  set loose 0
  set enable 0
  foreach flop $flops {
    set from [source_of [[$flop findITerm SCD] getNet]]
    if { [lindex $from 2] % 2 } {
      incr loose
    } elseif { [lindex $from 0] == "flop" } {
      dict set next [[lindex $from 1] getName] $flop
    } elseif { [regexp {^scan_in\[(\d+)\]$} [lindex $from 1] -> chain] } {
      dict set heads $chain $flop
    } else {
      incr loose
    }
    set sce [[$flop findITerm SCE] getNet]
    set from [expr { $sce == "NULL" ? {} : [source_of $sce] }]
    if { [lrange $from 0 1] != "port scan_en" || [lindex $from 2] % 2 } {
      incr enable
    }
  }
  result [expr { $loose == 0 }] chain_inputs "$loose flops whose scan input comes from neither a flop nor scan_in, or inverted"
  result [expr { $enable == 0 }] scan_enable "$enable flops whose scan enable is not scan_en"
  result [expr { [dict size $heads] == 16 }] chain_count "[dict size $heads] chains"

  set chains [dict create]
  set seen 0
  for { set chain 0 } { $chain < 16 } { incr chain } {
    if { ![dict exists $heads $chain] } {
      continue
    }
    set flop [dict get $heads $chain]
    set clocks {}
    set length 0
    while { 1 } {
      incr length
      lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
      if { ![dict exists $next [$flop getName]] } {
        break
      }
      set flop [dict get $next [$flop getName]]
    }
    incr seen $length
    set clocks [lsort -unique $clocks]
    set want [expr { $chain == 15 ? "clk_fabric" : "clk_core" }]
    result [expr { $clocks == $want }] chain_clock "chain $chain, $length flops on $clocks"
    set out [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    result [expr { $out == [list flop $flop 0] }] chain_end "chain $chain ends at scan_out\[$chain\]"
    result [expr { ![regexp {(?:^|[./])u_\w*sync\w*[./]} [$flop getName]] }] chain_end_sync \
      "chain $chain ends on [$flop getName]"
    dict set chains $chain $length
  }
  result [expr { $seen == [llength $flops] }] chain_cover "$seen of [llength $flops] scan flops on chains"

  # the chain list that the shift simulation reads agrees with the layout
  set listed [dict create]
  set record [open $::env(FLOW_CHAINS)]
  foreach line [split [string trim [read $record]] "\n"] {
    dict incr listed [lindex $line 0]
  }
  close $record
  set differ 0
  foreach chain [lsort -unique [concat [dict keys $listed] [dict keys $chains]]] {
    if { ![dict exists $listed $chain] || ![dict exists $chains $chain]
         || [dict get $listed $chain] != [dict get $chains $chain] } {
      incr differ
    }
  }
  result [expr { $differ == 0 }] chain_list "$differ chains whose length in the list differs from the layout"
}

if { [catch { check_design } error] } {
  puts "FAIL check: $error"
  exit 1
}
puts "checks failed: $failures"
exit [expr { $failures > 0 }]
