set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr { round(0.48 * $dbu) }]
set row [expr { round(3.78 * $dbu) }]
set band [expr { round(40 * $dbu) }]

# spare clusters and the placed cells of each unit
set clusters [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(?:tielo_)?spare_(ingest|line_store|lane_\d+|packer|pass_through)_(\d+)_} $name -> unit cluster] } {
    dict lappend clusters $unit [list $cluster $inst]
  } elseif { [regexp {(?:^|[./])u_(ingest|line_store|lane_\d+|packer|pass_through)[./]} $name -> unit]
             && ![[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    set row_band [expr { $y / $band }]
    dict lappend unit_cells $unit [list [expr { $row_band * 1e9 + ($row_band % 2 ? -$x : $x) }] $x $y]
  }
}

# Each unit's cells are ordered along bands of 40 um crossed east and west in turn, and each of its
# clusters sits at the place of the middle cell of its share of that order, left to legalization.
dict for {unit members} $clusters {
  set cells [lsort -real -index 0 [dict get $unit_cells $unit]]
  set by_cluster [dict create]
  foreach member $members {
    dict lappend by_cluster [lindex $member 0] [lindex $member 1]
  }
  set count [dict size $by_cluster]
  set spots {}
  dict for {cluster insts} $by_cluster {
    lassign [lindex $cells [expr { int(($cluster + 0.5) * [llength $cells] / $count) }]] key x y
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr { max($x - $width / 2, [$core xMin]) }]
    set x [expr { min($x, [$core xMax] - $width) }]
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
    set y [expr { [$core yMin] + (($y - [$core yMin]) / $row) * $row }]
    lappend spots [format "(%.0f %.0f)" [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    foreach inst $insts {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }

    # inputs tied low, up to the tie fanout on each of the cluster's tie cells
    set ties [lmap inst $insts { expr { [string match tielo_* [$inst getName]] ? $inst : [continue] } }]
    set inputs {}
    foreach inst $insts {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
    }
    set index 0
    foreach iterm $inputs {
      set tie [lindex $ties [expr { $index / $::env(MVR_TIE_FANOUT) }]]
      incr index
      set net [[$tie findITerm L_LO] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        [$tie findITerm L_LO] connect $net
      }
      $iterm connect $net
    }
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: $unit, $count clusters at [join $spots { }]"
}
