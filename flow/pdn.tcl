# supply connections, the sram's pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# The rails meet TopMetal1 straps that run the die's height and carry the block's pins. Metal5 holds
# no straps, because they would run along the rails and block the rails' via stacks.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]

proc strap { net centre width } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr { round(($centre - $width / 2 - [$core xMin] / double($dbu)) * 100) / 100.0 }]
  add_pdn_stripe -grid block -layer TopMetal1 -width $width -offset $offset -pitch [expr { ([$core xMax] - [$core xMin]) / $dbu }] \
    -number_of_straps 1 -nets $net -extend_to_boundary
}

# sram columns, found by query with the side their pins face
set columns [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict set columns [expr { double([$box xMin]) / $dbu }] \
      [list [expr { double([$box xMax]) / $dbu }] [$inst getOrient]]
  }
}

# straps over each supply zone of a column
# Distances count from the pin edge, east for R90 and west for R270. VDD! reaches only 38.8 um in
# from that edge, and VDDARRAY! and VSS! cover the rest. Each strap's via stacks take Metal5, the
# only layer that signals have over an sram, so a zone gets one pair and no more.
set zone_straps {VDD 12 VSS 26 VDD 110 VSS 130}
dict for {left column} $columns {
  lassign $column right orient
  foreach {net distance} $zone_straps {
    if { $orient == "R90" } {
      strap $net [expr { $right - $distance }] 5.0
    } else {
      strap $net [expr { $left + $distance }] 5.0
    }
  }
}

# strap pairs about 40 um apart across the bands between the columns
set edges [list $core_left]
foreach left [lsort -real [dict keys $columns]] {
  lappend edges $left [lindex [dict get $columns $left] 0]
}
lappend edges $core_right
foreach {from to} $edges {
  set pairs [expr { int(round(($to - $from) / 40.0)) }]
  for { set pair 0 } { $pair < $pairs } { incr pair } {
    set centre [expr { $from + ($pair + 0.5) * ($to - $from) / $pairs }]
    strap VDD [expr { $centre - 4.5 }] 3.0
    strap VSS [expr { $centre + 4.5 }] 3.0
  }
}

# sram pins to the straps above them
# The Metal4 pins run east to west once the sram is turned, so every strap crosses them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
