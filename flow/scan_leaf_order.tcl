set block [ord::get_db_block]

# chains as stitched after global placement
set chains [dict create]
set record [open $::env(MVR_CHAINS)]
foreach line [split [string trim [read $record]] "\n"] {
  lassign $line chain clock name
  dict lappend chains $chain [list $clock [$block findInst $name]]
}
close $record

# the net that a pin leaves, once buffers and inverters that drive nothing else are removed
proc release { iterm } {
  set net [$iterm getNet]
  $iterm disconnect
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# place of a point along a U: north through the west half, south through the east half, each band
# of the given height crossed east and west in turn
proc u_key { x y split band } {
  set row [expr { int(floor($y / $band)) }]
  set west [expr { $x < $split }]
  set along [expr { $row % 2 ? 10000.0 - $x : $x }]
  return [expr { ($west ? 0 : 1e9) + ($west ? $row : 50000 - $row) * 1e4 + $along }]
}

proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# the nearest clock gate above a clock net, or the clock port's name
proc gate_of { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    if { [regexp {^sg13g2_slgcp_} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return [$driver getName]
    }
    set net [$input getNet]
  }
}

# Each chain keeps its flops and its U through the die, but takes the flops of one leaf buffer in a
# row: the leaves in the order of their centres along the U, in bands of about a cluster's size, and
# the flops of a leaf along a finer U. Hops between flops of one leaf see no skew, so only the hop
# from one leaf to the next can need hold buffers. With MVR_SCAN_GATE_GROUPS set, the leaves behind
# one clock gate also come in a row, the gates in the order of their leaves' mean place along the
# U, so that a chain enters each gate's flops once.
set gate_groups [expr { [info exists ::env(MVR_SCAN_GATE_GROUPS)] && $::env(MVR_SCAN_GATE_GROUPS) }]
set gate_hops 0
set sync {(?:^|[./])u_\w*sync\w*[./]}
set hops 0
set leaf_hops_before 0
set leaf_hops_after 0
set record [open $::env(MVR_CHAINS) w]
dict for {chain entries} $chains {
  set clock [lindex $entries 0 0]
  set flops [lmap entry $entries { lindex $entry 1 }]
  set xs [lsort -real [lmap flop $flops { lindex [centre $flop] 0 }]]
  set split [lindex $xs [expr { [llength $xs] / 2 }]]
  set leaves [dict create]
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend leaves $leaf $flop
    incr leaf_hops_before [expr { $previous != "" && $leaf != $previous }]
    set previous $leaf
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign [centre $member] member_x member_y
      set x [expr { $x + $member_x / [llength $members] }]
      set y [expr { $y + $member_y / [llength $members] }]
    }
    set inner [lmap member $members { list [u_key {*}[centre $member] $split 7.56] $member }]
    lappend ranked [list [u_key $x $y $split 37.8] [lmap entry [lsort -real -index 0 $inner] { lindex $entry 1 }] \
      [expr { $gate_groups ? [gate_of $leaf] : "" }]]
  }
  if { $gate_groups } {
    set counts [dict create]
    set sums [dict create]
    foreach entry $ranked {
      lassign $entry key members gate
      dict incr counts $gate
      dict set sums $gate [expr { [dict exists $sums $gate] ? [dict get $sums $gate] + $key : $key }]
    }
    set ranked [lmap entry $ranked {
      set gate [lindex $entry 2]
      list [expr { [dict get $sums $gate] / [dict get $counts $gate] }] [lindex $entry 1] $gate [lindex $entry 0]
    }]
    set ranked [lsort -real -index 3 $ranked]
    set ranked [lsort -real -index 0 $ranked]
  }
  set order {}
  set previous_gate ""
  foreach entry [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $entry 1]
    incr gate_hops [expr { $previous_gate != "" && [lindex $entry 2] != $previous_gate }]
    set previous_gate [lindex $entry 2]
  }

  # no chain ends on a synchronizer's flop
  if { [regexp $sync [[lindex $order end] getName]] } {
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![regexp $sync [[lindex $order $index] getName]] } {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }

  # restitch from the net that the scan input's buffers lead to, to the scan output's buffer
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { ![llength [lmap iterm [$net getITerms] { expr { [[$iterm getMTerm] getName] == "SCD" ? $iterm : [continue] } }]] } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if { $next == "NULL" } {
      utl::error FLW 841 "scan_in\[$chain\] reaches no scan input through buffers"
    }
    set net $next
  }
  set scan_out [$block findInst "scan_out_buffer_$chain"]
  release [$scan_out findITerm A]
  foreach flop $order {
    set scd [$flop findITerm SCD]
    if { [$scd getNet] != $net } {
      release $scd
      $scd connect $net
    }
    set net [[$flop findITerm Q] getNet]
    puts $record "$chain $clock [$flop getName]"
  }
  [$scan_out findITerm A] connect $net
  set previous ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    incr leaf_hops_after [expr { $previous != "" && $leaf != $previous }]
    set previous $leaf
  }
  incr hops [expr { [llength $order] - 1 }]
}
close $record
puts "scan: $leaf_hops_before of $hops hops crossed between leaf buffers, $leaf_hops_after after reordering"
if { $gate_groups } {
  puts "scan: $gate_hops hops cross between clock gates' groups"
}
