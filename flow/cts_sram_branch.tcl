set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MVR_SRAM_CLOCK_LEAD)

# The placement estimates are told the extraction rules, so that the branches are tuned to the
# delays of the routed wires rather than to the layers' average values.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

# registers' mean arrival, and the srams' target ahead of it
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] == "clk_core" } {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set mean [expr { $total / $count }]
set target [expr { $mean - $lead }]
puts [format "clock: %d register clock pins arrive at %.3f ns on average, srams aimed at %.3f ns" $count $mean $target]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

# a row of large buffers from a net to a point, one every 250 um, east or west first and then
# north or south
proc trunk { name net from_x from_y to_x to_y } {
  set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set stages [expr { max(1, int(ceil($length / 250.0))) }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set walk [expr { $length * $stage / $stages }]
    set across [expr { min($walk, abs($to_x - $from_x)) }]
    set x [expr { $from_x + ($to_x >= $from_x ? $across : -$across) }]
    set y [expr { $from_y + ($to_y >= $from_y ? 1 : -1) * ($walk - $across) }]
    set net [clock_buffer "${name}_$stage" sg13g2_buf_8 $x $y $net]
  }
  return $net
}

# nets of the register tree with the clock's own polarity, found forward from the port through
# buffers and inverters, each with its driver's place and arrival
proc tree_taps { port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $port] getBBox]
  set taps {}
  set todo [list [list [[$block findBTerm $port] getNet] 0 [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] 0.0]]
  while { [llength $todo] } {
    lassign [lindex $todo 0] net inverted x y arrival
    set todo [lrange $todo 1 end]
    if { !$inverted } {
      lappend taps [list $net $x $y $arrival]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] } {
        set output [$inst findITerm [expr { $kind == "buf" ? "X" : "Y" }]]
        if { [$output getNet] != "NULL" } {
          set cell [$inst getBBox]
          set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
          lappend todo [list [$output getNet] [expr { $inverted ^ ($kind == "inv") }] \
            [expr { ([$cell xMin] + [$cell xMax]) / 2.0 / $dbu }] [expr { ([$cell yMin] + [$cell yMax]) / 2.0 / $dbu }] \
            [get_property $pin arrival_max_rise]]
        }
      }
    }
  }
  return $taps
}

# srams by tile, with their clock pins
set tiles [dict create]
foreach entry $::mvr_sram_clocks {
  set sram [lindex $entry 0]
  set tile [expr { [regexp {(?:^|[./])u_lane_?(\d+)[./]} [$sram getName] -> lane] ? "lane_$lane" : "line_store" }]
  dict lappend tiles $tile $sram
}

# Each tile's srams take a branch of the register tree: a net of the tree near the tile whose
# arrival leaves room for the branch, a trunk of large buffers from there to the middle of the tile's
# band, and from there a chain for each sram, padded with small buffers until its clock pin arrives
# at the target. The deepest net that leaves room is taken, because the part of the path that the
# srams share with the registers is not derated twice.
set core [$block getCoreArea]
set middle_y [expr { double([$core yMin] + [$core yMax]) / 2 / $dbu }]
set taps [tree_taps clk_core]
set chains {}
set index 0
dict for {tile srams} $tiles {
  set left 1e9
  set right -1e9
  foreach sram $srams {
    set box [[$sram findITerm A_CLK] getBBox]
    set pin_x [expr { double([$box xMin]) / $dbu }]
    set left [expr { min($left, $pin_x) }]
    set right [expr { max($right, $pin_x) }]
  }
  set hub_x [expr { ($left + $right) / 2 }]
  set room {}
  set short {}
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr { abs($x - $hub_x) + abs($y - $middle_y) }]
    set tap_target [expr { $target - $::env(MVR_SRAM_TRUNK_LATE) * $distance }]
    if { [llength [$net getITerms]] < 8 && $arrival + 0.0006 * $distance + 0.4 <= $tap_target } {
      lappend room [list {*}$tap $distance]
    } elseif { [llength [$net getITerms]] < 8 } {
      lappend short [list {*}$tap $distance [expr { $arrival + 0.0006 * $distance + 0.4 - $tap_target }]]
    }
  }
  if { [llength $room] } {
    set deepest [lindex [lsort -real -decreasing -index 3 $room] 0 3]
    set near [lmap tap $room { expr { [lindex $tap 3] >= $deepest - 0.15 ? $tap : [continue] } }]
    lassign [lindex [lsort -real -index 4 $near] 0] net x y arrival distance
  } else {
    # A tile far from the clock port may find no net with the whole allowance when the register
    # tree is fast. It takes the net that misses the allowance least, and the padding then tells
    # how much of the lead is left.
    lassign [lindex [lsort -real -index 5 $short] 0] net x y arrival distance shortfall
    puts [format "clock: %s finds no net with room for its branch, and takes one %.3f ns short" $tile $shortfall]
  }
  set tile_target [expr { $target - $::env(MVR_SRAM_TRUNK_LATE) * $distance }]
  puts [format "clock: %s branches from %s at %.3f ns, %.0f um from the tile's middle, aimed at %.3f ns" $tile \
    [$net getName] $arrival $distance $tile_target]
  set hub [trunk "sram_clock_trunk_$tile" $net $x $y $hub_x $middle_y]
  foreach sram $srams {
    set box [[$sram findITerm A_CLK] getBBox]
    set x [expr { double([$box xMin]) / $dbu }]
    set y [expr { double([$box yMin]) / $dbu }]
    switch [$sram getOrient] {
      R90 { set x [expr { $x + 6 }] }
      MX - R180 { set y [expr { $y + 6 }] }
      R0 - MY { set y [expr { $y - 12 }] }
      default { set x [expr { $x - 12 }] }
    }
    lappend chains [list $sram "sram_clock_leaf_$index" $hub $x $y $tile_target]
    incr index
  }
}

# a chain of padding buffers and a last buffer at the pin, rebuilt from the hub on each call
proc feed_chain { chain padding last } {
  lassign $chain sram name hub x y
  set block [ord::get_db_block]
  set old [list "${name}_pin"]
  for { set stage 1 } { [$block findInst "${name}_pad_$stage"] != "NULL" } { incr stage } {
    lappend old "${name}_pad_$stage"
  }
  foreach inst_name $old {
    set inst [$block findInst $inst_name]
    if { $inst != "NULL" } {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $hub
  for { set stage 1 } { $stage <= $padding } { incr stage } {
    set net [clock_buffer "${name}_pad_$stage" sg13g2_buf_1 $x $y $net]
  }
  set net [clock_buffer "${name}_pin" $last $x $y $net]
  set pin [$sram findITerm A_CLK]
  if { [$pin getNet] != "NULL" } {
    $pin disconnect
  }
  $pin connect $net
}

proc sram_arrival { sram } {
  return [get_property [sta::find_pin "[$sram getName]/A_CLK"] arrival_max_rise]
}

# Padding first, with the last buffer at sg13g2_buf_4, by as many buffers as the miss holds of the
# pad's delay measured on the chain's own last change. Then every size of the last buffer with that
# padding and with one pad less, and the chain keeps the nearest of all that were tried. All srams
# move together, since the register tree stays as it is, and each round is legalized first, since
# the trunks' buffers can land on an sram and move far.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set state [dict create]
foreach chain $chains {
  dict set state [lindex $chain 1] [dict create padding 0 last sg13g2_buf_4 tried {} pad_delay 0.1 \
    before 0.0 added 0 queue {} done 0]
  feed_chain $chain 0 sg13g2_buf_4
}
for { set round 0 } { $round < 20 } { incr round } {
  detailed_placement
  estimate_parasitics -placement
  set moved 0
  foreach chain $chains {
    lassign $chain sram name
    set chain_target [lindex $chain 5]
    set entry [dict get $state $name]
    if { [dict get $entry done] } {
      continue
    }
    dict with entry {
      set arrival [sram_arrival $sram]
      set miss [expr { $arrival - $chain_target }]
      dict set tried [list $padding $last] $miss
      if { $added != 0 && abs($arrival - $before) > 0.02 } {
        set pad_delay [expr { ($arrival - $before) / $added }]
      }
      set before $arrival
      set added 0
      set steps [expr { abs($miss) > 0.6 * $pad_delay ? int(round(-$miss / $pad_delay)) : 0 }]
      if { abs($miss) < 0.015 } {
        set done 1
      } elseif { ![llength $queue] && $steps != 0 && $padding + $steps >= 0
                 && ![dict exists $tried [list [expr { $padding + $steps }] sg13g2_buf_4]] } {
        incr padding $steps
        set added $steps
        set last sg13g2_buf_4
      } else {
        if { ![llength $queue] } {
          foreach pads [list $padding [expr { $padding - 1 }]] {
            foreach size $sizes {
              if { $pads >= 0 && ![dict exists $tried [list $pads $size]] } {
                lappend queue [list $pads $size]
              }
            }
          }
        }
        if { [llength $queue] } {
          lassign [lindex $queue 0] padding last
          set queue [lrange $queue 1 end]
        } else {
          set done 1
        }
      }
    }
    dict set state $name $entry
    if { ![dict get $entry done] } {
      feed_chain $chain [dict get $entry padding] [dict get $entry last]
      incr moved
    }
  }
  puts "clock: round $round, $moved chains changed"
  if { !$moved } {
    break
  }
}

# each chain keeps the nearest of all that were tried
foreach chain $chains {
  lassign $chain sram name
  set tried [dict get $state $name tried]
  set best [lindex [lsort -real -index 1 [lmap {config miss} $tried { list $config [expr { abs($miss) }] }]] 0 0]
  feed_chain $chain {*}$best
  puts [format "clock: %s takes %d pads and %s, foretold %+.3f ns off" [[lindex $chain 0] getName] {*}$best \
    [dict get $tried $best]]
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if { [regexp {^sram_clock_} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach chain $chains {
  set sram [lindex $chain 0]
  set arrival [sram_arrival $sram]
  puts [format "clock: %s at %.3f ns, %.3f ns ahead of the registers" [$sram getName] $arrival [expr { $mean - $arrival }]]
}
