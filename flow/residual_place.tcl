# The residual ECO on the released layout gives each residual register bit K+2 of its lane's sum in
# place of bit K, with metal only, from the nearest pin of a net that carries that bit. Where global
# placement left a residual register farther than MVR_RESIDUAL_REACH from every pin of the bit's
# net, the register and the limit cell that drives its input go beside the nearest one, so that
# the ECO's new wire stays short. The low-power part takes the new bit directly, through the
# synthesis's buffers, and its residual registers go beside their source bit all the same. The
# two-lane part's layout was closed without this step and does not take it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(MVR_RESIDUAL_REACH) * $dbu) }]

proc single_load_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] } {
    return ""
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    } elseif { [$other isInputSignal] } {
      incr loads
    }
  }
  if { $driver == "" || $loads != 1 || [[$driver getMaster] isBlock] || [$driver isFixed] } {
    return ""
  }
  return $driver
}

set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if { ![regexp {^(.+)\.u_datapath\.out_residual\\\[(\d+)\\\]\$_DFF_P_$} [$inst getName] -> lane bit] } {
    continue
  }
  set source_name "$lane.u_datapath.u_dot.sum\\\[[expr { $bit + 2 }]\\\]\$_DFF_P_"
  set source [$block findInst $source_name]
  if { $source == "NULL" } {
    utl::error FLW 838 "no register $source_name for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [[[$source findITerm Q] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  lassign $best distance px py
  if { $distance <= $reach } {
    continue
  }
  set driver [single_load_driver [$inst findITerm D]]
  $inst setLocation $px $py
  if { $driver != "" } {
    $driver setLocation $px $py
  }
  incr moved
  set farthest [expr { max($farthest, $distance) }]
}
puts [format "residual registers: %d moved beside their new sum bit, the farthest from %.0f um" \
  $moved [expr { double($farthest) / $dbu }]]
