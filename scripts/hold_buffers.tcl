set limit [expr { [info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 2.0 }]
set pattern [expr { [info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*" }]

proc um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# what a hold buffer's chain ends on: an sram input, a flop's scan input, another flop input, a port
proc sink_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return sram
  }
  if { [regexp {^sg13g2_s?df} [$master getName]] } {
    return [expr { [[$iterm getMTerm] getName] == "SCD" ? "scan" : "data" }]
  }
  return other
}

proc check { limit pattern } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]

  # cell area without macros, fill, decap and taps
  set cell_area 0.0
  set cells 0
  set hold {}
  set wrong {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    set cell_area [expr { $cell_area + [um2 $master] }]
    incr cells
    if { [string match $pattern [$inst getName]] } {
      if { [regexp {^sg13g2_buf_\d+$} [$master getName]] } {
        lappend hold $inst
      } else {
        lappend wrong "[$inst getName] ([$master getName])"
      }
    }
  }
  if { $cells == 0 } {
    error "no standard cells in [file tail $::env(FLOW_DEF)]"
  }

  # chains of hold buffers, each counted under what its last buffers drive
  set is_hold [dict create]
  foreach inst $hold {
    dict set is_hold [$inst getName] 1
  }
  set kinds [dict create]
  foreach inst $hold {
    set ends {}
    set todo [list [[$inst findITerm X] getNet]]
    while { [llength $todo] } {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [dict exists $is_hold [[$iterm getInst] getName]] } {
          lappend todo [[[$iterm getInst] findITerm X] getNet]
        } else {
          lappend ends [sink_kind $iterm]
        }
      }
      if { [llength [$net getBTerms]] } {
        lappend ends port
      }
    }
    set ends [lsort -unique $ends]
    set kind [expr { [llength $ends] == 1 ? [lindex $ends 0] : [llength $ends] ? "mixed" : "none" }]
    dict lappend kinds $kind $inst
  }

  set hold_area 0.0
  foreach inst $hold {
    set hold_area [expr { $hold_area + [um2 [$inst getMaster]] }]
  }
  set share [expr { 100.0 * $hold_area / $cell_area }]
  foreach kind {sram scan data port other mixed none} {
    if { [dict exists $kinds $kind] } {
      set area 0.0
      foreach inst [dict get $kinds $kind] {
        set area [expr { $area + [um2 [$inst getMaster]] }]
      }
      puts [format "hold buffers before %-5s %6d cells %9.1f um2 %6.3f%%" $kind [llength [dict get $kinds $kind]] \
        $area [expr { 100.0 * $area / $cell_area }]]
    }
  }
  puts [format "cell area %.1f um2 in %d cells (no macros, fill, decap or taps)" $cell_area $cells]

  set failures 0
  if { [llength $wrong] } {
    puts "FAIL hold_cells: [llength $wrong] cells named $pattern are not plain buffers [lrange $wrong 0 4]"
    incr failures
  }
  set verdict [expr { $share < $limit ? "PASS" : "FAIL" }]
  puts [format "%s hold_buffer_area: %d buffers, %.1f um2, %.3f%% of cell area, limit %s%%" $verdict [llength $hold] \
    $hold_area $share $limit]
  incr failures [expr { $verdict == "FAIL" }]
  return $failures
}

if { [catch { check $limit $pattern } failures] } {
  puts "FAIL check: $failures"
  exit 1
}
exit [expr { $failures > 0 }]
