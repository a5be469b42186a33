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

proc star_length { x y items } {
  set length 0
  foreach item $items {
    lassign [item_center $item] item_x item_y
    set length [expr { $length + abs($item_x - $x) + abs($item_y - $y) }]
  }
  return $length
}

# groups of at most the fanout whose wire from their centre stays within the budget, split at the
# median of the longer side
proc split_items { items wire } {
  set count [llength $items]
  lassign [centroid $items] x y
  if { $count == 1 || ($count <= $::tree_fanout && [star_length $x $y $items] <= $wire) } {
    return [list $items]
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
    set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
    set net $driver_net
    set step [expr { 0.9 * $share }]
    set travelled 0
    while { $distance - $travelled > $step } {
      set travelled [expr { $travelled + $step }]
      set fraction [expr { double($travelled) / $distance }]
      set repeater [new_buffer $::large_master [expr { $x + ($sink_x - $x) * $fraction }] \
        [expr { $y + ($sink_y - $y) * $fraction }]]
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
