# Buffers that the timing-driven placer inserts join no region, and its spreading carries some of
# them, chains and siblings together, across the srams into the sparse middle band, up to 500 um
# from the cells that they serve. Such a buffer or inverter goes to the median of the cells at both
# ends of its chain, the driver upstream and the loads downstream, when it lies more than 20 um
# outside their box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slack [expr { round(20 * $dbu) }]

proc inserted_repeater { inst } {
  return [expr { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                 && ![regexp {^(u_mvr|_|(tielo_)?spare_)} [$inst getName]] && ![$inst isFixed] }]
}

proc pin_place { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# places of the cells that end the chain through inst, on the side asked for, or {} at a port
proc chain_ends { inst side depth } {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL"
         || ($side == "up" && ![$iterm isInputSignal]) || ($side == "down" && ![$iterm isOutputSignal]) } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      return {}
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || ($side == "up" && ![$other isOutputSignal]) || ($side == "down" && ![$other isInputSignal]) } {
        continue
      }
      if { $depth < 20 && [inserted_repeater $cell] } {
        set more [chain_ends $cell $side [expr { $depth + 1 }]]
        if { $more == {} } {
          return {}
        }
        lappend ends {*}$more
      } else {
        lappend ends [pin_place $other]
      }
    }
  }
  return $ends
}

proc median { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

set pulled 0
set farthest 0
foreach inst [$block getInsts] {
  if { ![inserted_repeater $inst] } {
    continue
  }
  set up [chain_ends $inst up 0]
  set down [chain_ends $inst down 0]
  if { $up == {} || $down == {} } {
    continue
  }
  set xs [lmap place [concat $up $down] { lindex $place 0 }]
  set ys [lmap place [concat $up $down] { lindex $place 1 }]
  lassign [$inst getLocation] x y
  set outside [expr { max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])
                    + max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys]) }]
  if { $outside > $slack } {
    $inst setLocation [median $xs] [median $ys]
    incr pulled
    set farthest [expr { max($farthest, $outside) }]
  }
}
puts [format "buffers: %d pulled back to the cells that they serve, the farthest from %.0f um outside" \
  $pulled [expr { double($farthest) / $dbu }]]
