set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor_top [expr { [$core yMin] + round($::env(MVR_CORRIDOR_HEIGHT) * $dbu) }]

proc fence { name box members } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "regions: $name holds [llength $members] cells in [join $box { }]"
}

# each lane keeps to its tile column, from the corridor to the core's top edge
set lane_cells [dict create]
set lane_left [dict create]
set lane_right [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {(?:^|[./])u_lane_?(\d+)[./]} [$inst getName] -> lane] } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { ![dict exists $lane_left $lane] || [$box xMin] < [dict get $lane_left $lane] } {
      dict set lane_left $lane [$box xMin]
    }
    if { ![dict exists $lane_right $lane] || [$box xMax] > [dict get $lane_right $lane] } {
      dict set lane_right $lane [$box xMax]
    }
  } else {
    dict lappend lane_cells $lane $inst
  }
}
foreach lane [lsort [dict keys $lane_cells]] {
  fence "lane_$lane" [list [dict get $lane_left $lane] $corridor_top [dict get $lane_right $lane] [$core yMax]] \
    [dict get $lane_cells $lane]
}

# pass-through registers at a third and two thirds of the width, in the corridor: those that
# take from or drive a west port sit at the west third, those on an east port at the east third
set west_stage {}
set east_stage {}
foreach inst [$block getInsts] {
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if { [regexp {^pass_w_} [$bterm getName]] } {
        lappend west_stage $inst
      } elseif { [regexp {^pass_e_} [$bterm getName]] } {
        lappend east_stage $inst
      }
    }
  }
}
set window [expr { round(300.0 * $dbu) }]
foreach stage {west_stage east_stage} third {1 2} {
  set centre [expr { [$core xMin] + $third * ([$core xMax] - [$core xMin]) / 3 }]
  fence "pass_$stage" [list [expr { $centre - $window / 2 }] [$core yMin] [expr { $centre + $window / 2 }] $corridor_top] \
    [lsort -unique [set $stage]]
}

# the packer in the pocket below the middle tile's strips, between the lanes' flat srams and next to
# the south pins
if { [info exists ::env(MVR_PACKER_POCKET)] } {
  set pocket_left [$core xMax]
  set pocket_right [$core xMin]
  set pocket_top [$core yMax]
  set packer {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] && [regexp {(?:^|[./])u_line_store[./]} $name] && [$inst getOrient] in {R90 R270} } {
      set box [$inst getBBox]
      set pocket_left [expr { min($pocket_left, [$box xMin]) }]
      set pocket_right [expr { max($pocket_right, [$box xMax]) }]
      set pocket_top [expr { min($pocket_top, [$box yMin] - round(10.0 * $dbu)) }]
    } elseif { [regexp {(?:^|[./])u_packer[./]} $name] } {
      lappend packer $inst
    }
  }
  fence packer [list $pocket_left $corridor_top $pocket_right $pocket_top] $packer
}
