set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MVR_SRAM_CLOCK_LEAD)

set ::clock_tree_built 1
source $::env(MVR_FUNC_SDC)
estimate_parasitics -placement

# clock nets of the tree with the clock's own polarity, each with its driver, found forward from
# the clock port through buffers and inverters
proc tree_nets { port } {
  set block [ord::get_db_block]
  set nets {}
  set todo [list [list [[$block findBTerm $port] getNet] 0]]
  while { [llength $todo] } {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    if { !$inverted } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] } {
        set out [[$inst findITerm [expr { $kind == "buf" ? "X" : "Y" }]] getNet]
        if { $out != "NULL" } {
          lappend todo [list $out [expr { $inverted ^ ($kind == "inv") }]]
        }
      }
    }
  }
  return $nets
}

# registers' mean arrival, the srams' target ahead of it
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] == "clk_core" } {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set mean [expr { $total / $count }]
puts [format "clock: %d register clock pins arrive at %.3f ns on average, srams aimed %.2f ns earlier" $count $mean $lead]

# a chain of one to eight buffers from a tree net to an sram's clock pin, the chain's cells and
# nets named after the sram so that a later round can take them away again
proc feed_branch { sram net count } {
  set block [ord::get_db_block]
  set name [$sram getName]
  for { set stage 1 } { $stage < 8 } { incr stage } {
    set inst [$block findInst "${name}_clock_$stage"]
    if { $inst != "NULL" } {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set last [$block findInst "${name}_clock"]
  set input [$last findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  lassign [$last getLocation] x y
  for { set stage 1 } { $stage < $count } { incr stage } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_clock_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clock_$stage"]
    [$buffer findITerm X] connect $net
  }
  $input connect $net
}

# Each sram takes a buffer beside its clock pin and up to seven more ahead of it, fed from a tree
# net whose driver lies within reach. Each round tries the net and chain whose arrival is foretold
# nearest the target, from the driver's arrival, a wire delay that grows with the distance, a delay
# for each buffer and the mean error of the choices tried so far.
set wire_delay 0.0003
set buffer_delay 0.12
set candidates {}
foreach net [tree_nets clk_core] {
  if { [llength [$net getITerms]] > 8 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set arrival [get_property [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      lappend candidates [list $net [$driver getBBox] $arrival]
    }
  }
}
set target [expr { $mean - $lead }]
set branches {}
foreach entry $::mvr_sram_clocks {
  set sram [lindex $entry 0]
  set pin [$sram findITerm A_CLK]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set near {}
  set earliest 1e9
  for { set reach 300 } { ([llength $near] < 16 || $earliest > $target - $buffer_delay) && $reach < 4000 } \
    { set reach [expr { 2 * $reach }] } {
    set near {}
    foreach candidate $candidates {
      lassign $candidate net driver_box arrival
      set distance [expr { (abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)) / double($dbu) }]
      set foretold [expr { $arrival + $wire_delay * $distance }]
      if { $distance <= $reach } {
        for { set count 1 } { $count <= 8 } { incr count } {
          lappend near [list $net $count [expr { $foretold + $count * $buffer_delay }]]
        }
        set earliest [expr { min($earliest, $foretold) }]
      }
    }
  }
  puts [format "clock: %s chooses among %d nets within %d um, the earliest foretold at %.3f ns" \
    [$sram getName] [expr { [llength $near] / 8 }] $reach $earliest]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[$sram getName]_clock"]
  $buffer setLocation [expr { [$sram getOrient] == "R90" ? $x + 6000 : $x - 12000 }] $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "[$sram getName]_clock"]
  [$buffer findITerm X] connect $branch
  $pin disconnect
  $pin connect $branch
  lappend branches [list $sram $near]
}

# One sram at a time, so that each measures the tree as the others leave it; a net that feeds
# one sram's chain is not offered to another. A second pass takes again those that the later
# choices pushed more than 0.1 ns off their target.
set taken [dict create]
foreach pass {1 2} {
  foreach branch $branches {
    lassign $branch sram near
    set name [$sram getName]
    if { $pass == 2 } {
      estimate_parasitics -placement
      if { abs([get_property [sta::find_pin "$name/A_CLK"] arrival_max_rise] - $target) < 0.1 } {
        continue
      }
    }
    dict unset taken $name
    set used [dict values $taken]
    set tried {}
    for { set round 0 } { $round < 6 } { incr round } {
      set error 0.0
      set best_miss 1e9
      foreach {choice arrival} $tried {
        set error [expr { $error + ($arrival - [lindex $choice 2]) * 2 / [llength $tried] }]
        set best_miss [expr { min($best_miss, abs($arrival - $target)) }]
      }
      if { $best_miss < 0.05 } {
        break
      }
      set pick {}
      set pick_miss 1e9
      foreach candidate $near {
        set miss [expr { abs([lindex $candidate 2] + $error - $target) }]
        if { $miss < $pick_miss && [lsearch -exact $used [lindex $candidate 0]] < 0
             && ![dict exists $tried $candidate] } {
          set pick $candidate
          set pick_miss $miss
        }
      }
      if { $pick == {} } {
        break
      }
      feed_branch $sram [lindex $pick 0] [lindex $pick 1]
      detailed_placement
      estimate_parasitics -placement
      set arrival [get_property [sta::find_pin "$name/A_CLK"] arrival_max_rise]
      dict set tried $pick $arrival
      puts [format "clock: pass %d round %d, %s at %.3f ns, aim %.3f, through %d buffers from a net foretold at %.3f" \
        $pass $round $name $arrival $target [lindex $pick 1] [lindex $pick 2]]
    }

    # the best choice tried stays
    set best {}
    set best_miss 1e9
    foreach {choice arrival} $tried {
      if { abs($arrival - $target) < $best_miss } {
        set best $choice
        set best_miss [expr { abs($arrival - $target) }]
      }
    }
    feed_branch $sram [lindex $best 0] [lindex $best 1]
    dict set taken $name [lindex $best 0]
  }
}
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  set sram [lindex $branch 0]
  set arrival [get_property [sta::find_pin "[$sram getName]/A_CLK"] arrival_max_rise]
  puts [format "clock: %s at %.3f ns, %.3f ns ahead of the registers" [$sram getName] $arrival [expr { $mean - $arrival }]]
}

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(MVR_ROOT)/flow/report.tcl
stage_report 4_cts
