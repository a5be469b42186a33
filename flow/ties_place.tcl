set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round(40 * $dbu) }]

# tied pins in bands of 40 um, crossed east and west in turn, eight to a tie placed among them
dict for {master loads} $::mvr_tie_loads {
  set output [expr { $master == "sg13g2_tiehi" ? "L_HI" : "L_LO" }]
  set ties {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if { $net != "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
      lappend ties $inst
    }
  }
  set keyed {}
  foreach iterm $loads {
    # an sram's tied pins spread over its whole pin edge, so they go by the pin's own place
    if { [info exists ::env(MVR_TIES_AT_PINS)] } {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    set row [expr { $y / $band }]
    lappend keyed [list [expr { $row * 1e9 + ($row % 2 ? -$x : $x) }] $iterm $x $y]
  }
  set keyed [lsort -real -index 0 $keyed]
  set groups [expr { ([llength $keyed] + $::env(MVR_TIE_FANOUT) - 1) / $::env(MVR_TIE_FANOUT) }]
  for { set group 0 } { $group < $groups } { incr group } {
    if { $group < [llength $ties] } {
      set tie [lindex $ties $group]
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_${master}_$group"]
      [$tie findITerm $output] connect [odb::dbNet_create $block "tie_${master}_${group}_net"]
    }
    set net [[$tie findITerm $output] getNet]
    set members [lrange $keyed [expr { $group * $::env(MVR_TIE_FANOUT) }] [expr { ($group + 1) * $::env(MVR_TIE_FANOUT) - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member key iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $tie setPlacementStatus PLACED
  }
  foreach tie [lrange $ties $groups end] {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "ties: [llength $loads] pins on $master shared by $groups cells by place"
}
