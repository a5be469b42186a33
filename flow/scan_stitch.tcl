set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock of a flop is the port found by walking back from its clock pin through
# buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if { $iterm != "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a U through the flops: north through the west half in bins of a few rows, each bin crossed
# east and west in turn, then south through the east half, so both ends lie at the south edge
proc u_order { flops } {
  set bin [expr { 4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set half [expr { [llength $by_x] / 2 }]
  set order {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {increasing decreasing} {
    set rows [dict create]
    foreach entry $part {
      dict lappend rows [expr { int([lindex $entry 2] / $bin) }] $entry
    }
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr { $flip ? "decreasing" : "increasing" }]
      foreach entry [lsort -integer -$sense -index 1 [dict get $rows $row]] {
        lappend order [lindex $entry 0]
      }
      set flip [expr { !$flip }]
    }
  }
  return $order
}

# a port buffer between a scan port and its chain, placed at the port
proc port_buffer { bterm name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - 10000, [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - 10000, [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_df} $master] } {
    utl::error FLW 831 "flop [$inst getName] ($master) was not swapped for its scan twin"
  }
  if { [regexp {^sg13g2_sdf} $master] } {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach clock [dict keys $flops] {
  if { $clock ni {clk_core clk_fabric} } {
    utl::error FLW 832 "[llength [dict get $flops $clock]] scan flops have no clock port (first [[lindex [dict get $flops $clock] 0] getName])"
  }
}

# Core chains run in strips that keep within the tiles, so that no hop crosses an sram column:
# each tile, bounded by the lane regions, takes a share of the chains by its count of flops and
# splits its flops among them by x. Strips from west to east take the chains by the position of
# their scan inputs; the fabric flops form the last chain.
set core_chains [expr { $::env(MVR_SCAN_CHAINS) - 1 }]
set core_flops [lsort -integer -index 1 [lmap flop [dict get $flops clk_core] { list $flop {*}[centre $flop] }]]
set edges {}
foreach region [$block getRegions] {
  if { [regexp {^lane_} [$region getName]] } {
    set box [lindex [$region getBoundaries] 0]
    lappend edges [$box xMin] [$box xMax]
  }
}
set edges [lrange [lsort -integer -unique $edges] 1 end-1]
set tiles {}
set tile {}
foreach entry $core_flops {
  while { [llength $edges] && [lindex $entry 1] >= [lindex $edges 0] } {
    if { [llength $tile] } {
      lappend tiles $tile
    }
    set tile {}
    set edges [lrange $edges 1 end]
  }
  lappend tile [lindex $entry 0]
}
lappend tiles $tile

# shares by count, the chains left over going one by one to the tile with the longest chains
set shares {}
set given 0
foreach tile $tiles {
  set share [expr { max(1, int([llength $tile] * $core_chains / [llength $core_flops])) }]
  lappend shares $share
  incr given $share
}
while { $given < $core_chains } {
  set most 0
  for { set index 1 } { $index < [llength $tiles] } { incr index } {
    if { [llength [lindex $tiles $index]] / double([lindex $shares $index])
         > [llength [lindex $tiles $most]] / double([lindex $shares $most]) } {
      set most $index
    }
  }
  lset shares $most [expr { [lindex $shares $most] + 1 }]
  incr given
}
set strips {}
foreach members $tiles share $shares {
  for { set part 0 } { $part < $share } { incr part } {
    lappend strips [lrange $members [expr { $part * [llength $members] / $share }] \
      [expr { ($part + 1) * [llength $members] / $share - 1 }]]
  }
}
set by_pin {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend by_pin [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $by_pin] strip $strips {
  dict set chains [lindex $entry 0] [list clk_core [u_order $strip]]
}
dict set chains $core_chains [list clk_fabric [u_order [dict get $flops clk_fabric]]]

# no chain ends on a synchronizer's flop, so the last other flop moves to the end
dict for {chain entry} $chains {
  lassign $entry clock order
  set sync {(?:^|[./])u_\w*sync\w*[./]}
  if { [regexp $sync [[lindex $order end] getName]] } {
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![regexp $sync [[lindex $order $index] getName]] } {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }
  dict set chains $chain [list $clock $order]
}

# stitch: scan_in, each flop's Q into the next one's SCD, the last Q to scan_out
set record [open $::env(MVR_CHAINS) w]
dict for {chain entry} $chains {
  lassign $entry clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set input_buffer "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
      set input_buffer [$iterm getInst]
    }
  }
  if { [llength [$net getITerms]] == 1 && $input_buffer != "NULL" } {
    set net [[$input_buffer findITerm X] getNet]
  } else {
    set buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm X] connect $net
  }

  foreach flop $order {
    set scd [$flop findITerm SCD]
    if { [$scd getNet] != "NULL" } {
      $scd disconnect
    }
    $scd connect $net
    set q [$flop findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set net [$q getNet]
    puts $record "$chain $clock [$flop getName]"
  }

  # the scan output was tied low; its tie goes once nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if { $tied != "NULL" } {
    $scan_out disconnect
    if { [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1 } {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $net
  $scan_out connect $net
  puts "scan: chain $chain on $clock, [llength $order] flops"
}
close $record
