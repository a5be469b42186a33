# The scan enable reaches every scan flop and the test enable of every clock gate. The flow's
# constraints hold it at 0, and repair sees neither slew nor load on a constant net, so it once
# left a weak buffer at the end of a long wire there. The network is held dont_touch through
# global placement and then distributed by a buffer tree over the placed loads, sized by
# estimated load and again dont_touch, so that no later repair rebuilds it.
set ::block [ord::get_db_block]
set db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]

set ::tree_fanout $::env(MVR_SCAN_ENABLE_FANOUT)
set ::tree_wire [expr { $::env(MVR_SCAN_ENABLE_WIRE) * $dbu }]
set tree_small_load $::env(MVR_SCAN_ENABLE_SMALL_LOAD)
set wire_fF_per_um [expr { [rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e9 }]
set pin_fF $::env(MVR_SCAN_ENABLE_PIN_CAP)
if { $wire_fF_per_um <= 0 } {
  utl::error FLW 811 "no wire capacitance is set for the scan enable tree"
}
set small_master [$db findMaster $::env(MVR_SCAN_ENABLE_SMALL_BUFFER)]
set ::large_master [$db findMaster $::env(MVR_SCAN_ENABLE_LARGE_BUFFER)]
set ::tree_count 0
set ::tree_buffers {}
set ::moved_count 0

# Over a macro only Metal5 is free for signals, and it runs east to west, so a wire between loads
# north and south of a macro goes round one of its ends. Where the floorplan asks for it, the tree
# measures its wires with that detour, cuts its groups at such a macro and keeps its buffers off
# the macros and their halos. Macros that touch count as one.
set ::obstructions {}
if { [info exists ::env(MVR_SCAN_ENABLE_AVOID_MACROS)] && $::env(MVR_SCAN_ENABLE_AVOID_MACROS) } {
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      lappend ::obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend ::obstructions [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    }
  }
  set joined 1
  while { $joined } {
    set joined 0
    set merged {}
    foreach box $::obstructions {
      lassign $box left bottom right top
      set index 0
      foreach other $merged {
        lassign $other other_left other_bottom other_right other_top
        if { $left <= $other_right && $right >= $other_left && $bottom <= $other_top && $top >= $other_bottom } {
          lset merged $index [list [expr { min($left, $other_left) }] [expr { min($bottom, $other_bottom) }] \
            [expr { max($right, $other_right) }] [expr { max($top, $other_top) }]]
          set joined 1
          break
        }
        incr index
      }
      if { $index == [llength $merged] } {
        lappend merged $box
      }
    }
    set ::obstructions $merged
  }
}
set ::core [$::block getCoreArea]

proc item_center { item } {
  lassign $item kind object
  if { $kind == "pin" } {
    set box [[$object getInst] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc item_input { item } {
  lassign $item kind object
  if { $kind == "pin" } {
    return $object
  }
  return [$object findITerm A]
}

proc centroid { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign [item_center $item] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $items]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# the obstruction that walls off the north to south run between two points, and the extra wire
# round its nearer end
proc blocking { x1 y1 x2 y2 } {
  set low_x [expr { min($x1, $x2) }]
  set high_x [expr { max($x1, $x2) }]
  set low_y [expr { min($y1, $y2) }]
  set high_y [expr { max($y1, $y2) }]
  set worst {}
  set worst_extra 0
  foreach box $::obstructions {
    lassign $box left bottom right top
    if { $low_y < $bottom && $high_y > $top && $low_x > $left && $high_x < $right } {
      set extra [expr { 2 * min($low_x - $left, $right - $high_x) }]
      if { $extra > $worst_extra } {
        set worst $box
        set worst_extra $extra
      }
    }
  }
  return [list $worst $worst_extra]
}

proc distance { x1 y1 x2 y2 } {
  return [expr { abs($x2 - $x1) + abs($y2 - $y1) + [lindex [blocking $x1 $y1 $x2 $y2] 1] }]
}

proc star_length { x y items } {
  set length 0
  foreach item $items {
    lassign [item_center $item] item_x item_y
    set length [expr { $length + [distance $item_x $item_y $x $y] }]
  }
  return $length
}

# corner points of the wire from a driver to a sink, round the nearer end of a blocking macro and
# back along its far edge
proc route { x1 y1 x2 y2 } {
  lassign [blocking $x1 $y1 $x2 $y2] box extra
  if { $extra == 0 } {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box left bottom right top
  set width [$::large_master getWidth]
  set height [$::large_master getHeight]
  set side [expr { min($x1, $x2) - $left <= $right - max($x1, $x2) ? $left - $width : $right + $width }]
  set far [expr { $y2 < $y1 ? $bottom - $height : $top + $height }]
  return [list $x1 $y1 $side $y1 $side $far $x2 $far $x2 $y2]
}

proc point_along { points length } {
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set segment [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    if { $length <= $segment } {
      set fraction [expr { double($length) / $segment }]
      return [list [expr { $x1 + ($x2 - $x1) * $fraction }] [expr { $y1 + ($y2 - $y1) * $fraction }]]
    }
    set length [expr { $length - $segment }]
  }
  return [lrange $points end-1 end]
}

# A point on a macro moves just outside the side that costs the least wire to the given points.
proc free_point { x y points } {
  set width [$::large_master getWidth]
  set height [$::large_master getHeight]
  foreach box $::obstructions {
    lassign $box left bottom right top
    if { $x <= $left || $x >= $right || $y <= $bottom || $y >= $top } {
      continue
    }
    set candidates {}
    foreach {candidate_x candidate_y} [list [expr { $left - $width }] $y [expr { $right + $width }] $y \
      $x [expr { $bottom - $height }] $x [expr { $top + $height }]] {
      if { $candidate_x < [$::core xMin] || $candidate_x > [$::core xMax] ||
           $candidate_y < [$::core yMin] || $candidate_y > [$::core yMax] || [on_obstruction $candidate_x $candidate_y] } {
        continue
      }
      set cost 0
      foreach {point_x point_y} $points {
        set cost [expr { $cost + [distance $candidate_x $candidate_y $point_x $point_y] }]
      }
      lappend candidates [list $cost $candidate_x $candidate_y]
    }
    if { [llength $candidates] } {
      incr ::moved_count
      return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
    }
  }
  return [list $x $y]
}

proc on_obstruction { x y } {
  foreach box $::obstructions {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      return 1
    }
  }
  return 0
}

proc item_points { items } {
  return [concat {*}[lmap item $items { item_center $item }]]
}

# groups of at most the fanout whose wire from their centre stays within the budget, split at the
# median of the longer side
proc split_items { items wire } {
  set count [llength $items]
  lassign [centroid $items] x y
  if { $count == 1 || ($count <= $::tree_fanout && [star_length $x $y $items] <= $wire) } {
    return [list $items]
  }

  # a group with loads north and south of a macro is cut at that macro first
  foreach box $::obstructions {
    lassign $box left bottom right top
    set north {}
    set south {}
    set beside 0
    foreach item $items {
      lassign [item_center $item] item_x item_y
      if { $item_y >= ($bottom + $top) / 2 } {
        lappend north $item
      } else {
        lappend south $item
      }
      if { $item_x > $left && $item_x < $right && ($item_y > $top || $item_y < $bottom) } {
        set beside [expr { $beside | ($item_y > $top ? 1 : 2) }]
      }
    }
    if { $beside == 3 } {
      return [concat [split_items $north $wire] [split_items $south $wire]]
    }
  }
  set min_x inf
  set max_x -inf
  set min_y inf
  set max_y -inf
  set keyed {}
  foreach item $items {
    lassign [item_center $item] item_x item_y
    set min_x [expr { min($min_x, $item_x) }]
    set max_x [expr { max($max_x, $item_x) }]
    set min_y [expr { min($min_y, $item_y) }]
    set max_y [expr { max($max_y, $item_y) }]
    lappend keyed [list $item_x $item_y $item]
  }
  set index [expr { ($max_x - $min_x) >= ($max_y - $min_y) ? 0 : 1 }]
  set sorted [lmap entry [lsort -integer -index $index $keyed] { lindex $entry 2 }]
  set half [expr { $count / 2 }]
  return [concat [split_items [lrange $sorted 0 $half-1] $wire] [split_items [lrange $sorted $half end] $wire]]
}

proc new_buffer { master x y } {
  set name "scan_en_tree_$::tree_count"
  incr ::tree_count
  lappend ::tree_buffers $name
  set inst [odb::dbInst_create $::block $master $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr { round($x - $width / 2) }] [expr { round($y - $height / 2) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}

# a sink further from its driver than its share of the wire budget is reached through repeaters,
# the first close to the driver and the rest a budget apart
proc connect_sinks { driver_net x y items } {
  set share [expr { $::tree_wire / [llength $items] }]
  foreach item $items {
    lassign [item_center $item] sink_x sink_y
    set distance [distance $x $y $sink_x $sink_y]
    set points [route $x $y $sink_x $sink_y]
    set net $driver_net
    set step [expr { 0.9 * $share }]
    set travelled 0
    while { $distance - $travelled > $step } {
      set travelled [expr { $travelled + $step }]
      lassign [point_along $points $travelled] repeater_x repeater_y
      lassign [free_point $repeater_x $repeater_y [list $x $y $sink_x $sink_y]] repeater_x repeater_y
      set repeater [new_buffer $::large_master $repeater_x $repeater_y]
      [$repeater findITerm A] connect $net
      set net [[$repeater findITerm X] getNet]
      set step [expr { 0.9 * $::tree_wire }]
    }
    set input [item_input $item]
    $input disconnect
    $input connect $net
  }
}

source $::env(MVR_ROOT)/flow/scan_enable_net.tcl
lassign [scan_enable_network $::block] nets buffers sinks
set port [$::block findBTerm scan_en]
set port_net [$port getNet]

# synthesis buffers on the network go, and the loads behind them join the tree
foreach net $nets {
  $net setDoNotTouch 0
}
foreach buffer $buffers {
  set net [[$buffer findITerm X] getNet]
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set items [lmap sink $sinks { list pin $sink }]
set load_count [llength $items]

# levels from the loads up to one root
set level 0
while { [llength $items] > 1 } {
  set groups [split_items $items $::tree_wire]
  if { [llength $groups] == [llength $items] } {
    set groups [split_items $items inf]
  }
  set next_items {}
  foreach group $groups {
    if { [llength $group] == 1 } {
      lappend next_items [lindex $group 0]
      continue
    }
    lassign [centroid $group] x y
    lassign [free_point $x $y [item_points $group]] x y
    set load [expr { [star_length $x $y $group] / $dbu * $wire_fF_per_um + [llength $group] * $pin_fF }]
    set master [expr { $load <= $tree_small_load ? $small_master : $::large_master }]
    set buffer [new_buffer $master $x $y]
    connect_sinks [[$buffer findITerm X] getNet] $x $y $group
    lappend next_items [list buffer $buffer]
  }
  set items $next_items
  incr level
}

set port_box [$port getBBox]
connect_sinks $port_net [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] \
  [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }] $items

# dont_touch only once every pin is connected, since a marked instance takes no new connection
$port_net setDoNotTouch 1
foreach name $::tree_buffers {
  set inst [$::block findInst $name]
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "scan enable tree: $load_count loads, [llength $buffers] synthesis buffers removed, $level levels, $::tree_count buffers"
if { [llength $::obstructions] } {
  puts "scan enable tree: [llength $::obstructions] macro obstructions, $::moved_count buffers moved off them"
}
