set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_bottom [expr { double([$core yMin]) / $dbu }]

set track_y 0.42

proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# north and south slots are two tracks apart, and a pin whose slot is taken moves aside
set ::mvr_pin_slot 0.96
set ::mvr_taken_slots [dict create north {} south {}]

proc edge_pin { edge name x } {
  set die [[ord::get_db_block] getDieArea]
  set y [expr { $edge == "north" ? [$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron]) : 0 }]
  set slot [expr { round($x / $::mvr_pin_slot) }]
  for { set step 0 } { 1 } { incr step } {
    foreach candidate [list [expr { $slot + $step }] [expr { $slot - $step }]] {
      if { [lsearch -exact [dict get $::mvr_taken_slots $edge] $candidate] < 0 } {
        dict lappend ::mvr_taken_slots $edge $candidate
        set layer [expr { $candidate % 2 ? "Metal4" : "Metal2" }]
        place_pin -pin_name $name -layer $layer -location [list [expr { $candidate * $::mvr_pin_slot }] $y] \
          -pin_size {0.3 1.0} -force_to_die_boundary
        return
      }
    }
  }
}

proc edge_row { edge names centre } {
  set x [expr { $centre - [llength $names] * $::mvr_pin_slot / 2 }]
  foreach name $names {
    edge_pin $edge $name $x
    set x [expr { $x + $::mvr_pin_slot }]
  }
}

# north edge
set north [concat [port_bits north_ref_*] clk_core rst_core_n [port_bits north_cur_*]]
edge_row north $north [expr { $die_width / 2 }]

# south edge, with each core chain's pins below its strip of the die
edge_row south [concat [port_bits south_*] scan_en] [expr { $die_width / 2 }]
set core_chains [expr { $::env(MVR_SCAN_CHAINS) - 1 }]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set x [expr { $die_width * ($chain + 0.5) / $core_chains }]
  edge_pin south "scan_in\[$chain\]" $x
  edge_pin south "scan_out\[$chain\]" [expr { $x + 2 * $::mvr_pin_slot }]
}
edge_pin south "scan_in\[$core_chains\]" [expr { $die_width / 3 }]
edge_pin south "scan_out\[$core_chains\]" [expr { 2 * $die_width / 3 }]

# pass-through rows, level on both edges so that every bit runs straight
set order [open $::env(MVR_PASS_PIN_ORDER)]
set rows [split [string trim [read $order]] "\n"]
close $order
set y [expr { ceil(($core_bottom + 2.0) / $track_y) * $track_y }]
set index 0
foreach row $rows {
  lassign $row west east
  set layer [expr { $index % 2 ? "Metal5" : "Metal3" }]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr { $y + $track_y }]
  incr index
}
set y [expr { $y + 2 * $track_y }]
place_pin -pin_name clk_fabric -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
if { $y - $core_bottom > $::env(MVR_CORRIDOR_HEIGHT) } {
  utl::error FLW 811 [format "pass-through pins reach %.1f um, above the corridor" [expr { $y - $core_bottom }]]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 812 "port [$bterm getName] has no place on the edge"
  }
}
