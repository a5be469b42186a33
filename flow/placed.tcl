# spare gates stay where legalization put them
if { [info exists ::env(MVR_SPARE_SHARE)] } {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(tielo_)?spare_} [$inst getName]] } {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed"
}

source $::env(MVR_ROOT)/flow/report.tcl
stage_report 3_place
