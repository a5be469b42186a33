# supply connections, the sram's pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# The rails meet TopMetal1 straps that run the die's height and carry the block's pins, through via
# stacks at every crossing.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_height [expr { double([$core yMax] - [$core yMin]) / $dbu }]
set row_height 3.78

# Metal5 straps over the cell rows
# Metal5 runs east to west like the rails. A strap over a rail stops the via stacks of that rail and
# of its neighbours of the same net, so each strap lies over the middle of a row, clear of both rails,
# and joins the TopMetal1 straps only. The straps start above the pass-through corridor, whose Metal5
# tracks carry the bus, and stop at the sram columns.
set metal5_width 1.6
set metal5_pitch [expr { 20 * $row_height }]
set first_row [expr { int(ceil(($::env(MVR_CORRIDOR_HEIGHT) + 10.0) / $row_height)) }]
set metal5_offset [expr { ($first_row + 0.5) * $row_height }]
set metal5_pairs [expr { int(($core_height - $metal5_offset - $row_height) / $metal5_pitch) }]
add_pdn_stripe -grid block -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr { $metal5_pitch / 2 - $metal5_width }] -number_of_straps [expr { 2 * $metal5_pairs }]
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# Over a flat sram the Metal4 supply bars run north to south like the straps, so a strap that
# crosses one is moved onto the nearest free bar of the same net, at most 3 um wide.
set ::flat_srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] ni {R90 R270 MXR90 MYR90} } {
    set bars [dict create VDD {} VSS {}]
    foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
      foreach {layer rect} [concat {*}[[$inst findITerm $pin] getGeometries]] {
        if { [$layer getName] == "Metal4" } {
          dict lappend bars $net [expr { ([$rect xMin] + [$rect xMax]) / 2.0 / $dbu }]
        }
      }
    }
    set box [$inst getBBox]
    lappend ::flat_srams [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] $bars]
  }
}

# The grid builder drops without a message a strap that lies one bar (5.62 um) from a strap of the
# other net, although their gap of 2.62 um meets the spacing rule. Gaps of 3.2 um were dropped too
# and gaps of 3.4 um kept, so a strap on a bar keeps 8 um between centres from the other net. A
# band's Metal5 straps end where its rows end, so a strap moved there also stays over the rows, or
# it meets their ends with too little overlap for a via. Note that a stripe's centre line lands at
# its offset, which puts every strap half its width west of the centre asked for.
set ::straps {}

proc bar_taken { net centre } {
  foreach {other other_centre} $::straps {
    set distance [expr { abs($other_centre - $centre) }]
    if { ($other != $net && $distance < 8.0) || ($other == $net && $distance < 0.01) } {
      return 1
    }
  }
  return 0
}

proc strap { net centre width {rows {}} } {
  foreach flat $::flat_srams {
    lassign $flat left right bars
    if { $centre + $width / 2 > $left && $centre - $width / 2 < $right } {
      set width [expr { min($width, 3.0) }]
      set choices {}
      foreach bar [dict get $bars $net] {
        if { [llength $rows] && ($bar - $width < [lindex $rows 0] || $bar > [lindex $rows 1]) } {
          continue
        }
        if { ![bar_taken $net $bar] } {
          lappend choices [list $bar [expr { abs($bar - $centre) }]]
        }
      }
      if { ![llength $choices] } {
        utl::warn FLW 842 "no $net bar of a flat sram is free near [format %.2f $centre] um"
        return
      }
      set centre [lindex [lsort -real -index 1 $choices] 0 0]
      break
    }
  }
  lappend ::straps $net $centre
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr { round(($centre - $width / 2 - [$core xMin] / double($dbu)) * 100) / 100.0 }]
  add_pdn_stripe -grid block -layer TopMetal1 -width $width -offset $offset -pitch [expr { ([$core xMax] - [$core xMin]) / $dbu }] \
    -number_of_straps 1 -nets $net -extend_to_boundary
}

# sram columns, found by query with the side their pins face
set columns [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
    set box [$inst getBBox]
    dict set columns [expr { double([$box xMin]) / $dbu }] \
      [list [expr { double([$box xMax]) / $dbu }] [$inst getOrient]]
  }
}

# straps over each column
# Distances count from the pin edge, east for R90 and west for R270. VDD! reaches only 38.8 um in
# from that edge, so the first pair is wide and lies over it. VDDARRAY! and VSS! cover the rest,
# under pairs about 40 um apart like those of the bands, which also feed the north and south bands
# beyond the column's ends. The via stacks of a pair take the Metal5 tracks over the sram's Metal4
# supply pins, and further pairs reuse those tracks.
set column_straps {VDD 12 5.0 VSS 26 5.0 VDD 55.5 3.0 VSS 64.5 3.0 VDD 95.5 3.0 VSS 104.5 3.0
  VDD 135.5 3.0 VSS 144.5 3.0 VDD 175.5 3.0 VSS 184.5 3.0}
dict for {left column} $columns {
  lassign $column right orient
  foreach {net distance width} $column_straps {
    if { $orient == "R90" } {
      strap $net [expr { $right - $distance }] $width
    } else {
      strap $net [expr { $left + $distance }] $width
    }
  }
}

# strap pairs about 40 um apart across the bands between the columns
proc rows_between { from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low inf
  set high -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr { double([$box xMin]) / $dbu }]
    set row_right [expr { double([$box xMax]) / $dbu }]
    if { $row_left >= $from && $row_right <= $to } {
      set low [expr { min($low, $row_left) }]
      set high [expr { max($high, $row_right) }]
    }
  }
  return [expr { $low < $high ? [list $low $high] : {} }]
}

set edges [list $core_left]
foreach left [lsort -real [dict keys $columns]] {
  lappend edges $left [lindex [dict get $columns $left] 0]
}
lappend edges $core_right
foreach {from to} $edges {
  set rows [rows_between $from $to]
  set pairs [expr { int(round(($to - $from) / 40.0)) }]
  for { set pair 0 } { $pair < $pairs } { incr pair } {
    set centre [expr { $from + ($pair + 0.5) * ($to - $from) / $pairs }]
    strap VDD [expr { $centre - 4.5 }] 3.0 $rows
    strap VSS [expr { $centre + 4.5 }] 3.0 $rows
  }
}

# sram pins to the straps above them
# A strap over a flat sram lies along its bar, and a via stack over their whole overlap would wall
# off the Metal5 tracks across the sram, which are the only signal tracks there. Each overlap takes
# a short stack of four rows instead.
set upright_only {}
if { [llength $::flat_srams] } {
  set upright_only {-orient {R90 R270 MXR90 MYR90}}
  define_pdn_grid -name sram_flat -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R0 MX R180 MY} \
    -grid_over_boundary -voltage_domains CORE
  add_pdn_connect -grid sram_flat -layers {Metal4 TopMetal1} -max_rows 4
}

# The Metal4 pins run east to west once the sram is turned, so every strap crosses them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist {*}$upright_only -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
