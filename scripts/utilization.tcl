set target [expr { [info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 62.0 }]
set tolerance [expr { [info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0 }]
set cell_limit [expr { [info exists ::env(CELL_AREA_LIMIT_UM2)] ? $::env(CELL_AREA_LIMIT_UM2) : 1.95e6 }]

# cells, macros and core of a layout; fill, decap and taps are not counted as cells
proc areas { def } {
  if { [ord::get_db_block] != "NULL" } {
    odb::dbBlock_destroy [ord::get_db_block]
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isFiller] && [$master getType] != "CORE_WELLTAP" } {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  if { $core_area <= 0 || $cells == 0 } {
    error "[file tail $def] has no core or no cells"
  }
  return [list $cells $macros $core_area]
}

proc check { target tolerance cell_limit } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  set failures 0

  # start of placement: the netlist's cells, scan flops swapped in, and the srams over the core
  lassign [areas $::env(FLOW_START_DEF)] cells macros core
  set start [expr { 100 * ($cells + $macros) / $core }]
  set verdict [expr { abs($start - $target) <= $tolerance ? "PASS" : "FAIL" }]
  incr failures [expr { $verdict == "FAIL" }]
  puts [format "%s start_utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%% within %.1f points" \
    $verdict $start $cells $macros $core $target $tolerance]
  set verdict [expr { $cells <= $cell_limit ? "PASS" : "FAIL" }]
  incr failures [expr { $verdict == "FAIL" }]
  puts [format "%s start_cell_area: %.3f mm2, limit %.3f mm2" $verdict [expr { $cells / 1e6 }] [expr { $cell_limit / 1e6 }]]

  # the final layout, for the record
  lassign [areas $::env(FLOW_DEF)] final_cells final_macros final_core
  if { abs($final_core - $core) > 1.0 } {
    puts [format "FAIL same_core: the final core of %.0f um2 differs from the start's %.0f um2" $final_core $core]
    incr failures
  }
  set final [expr { 100 * ($final_cells + $final_macros) / $final_core }]
  puts [format "NOTE final_utilization: %.2f%%, cells %.0f um2, %+.1f%% of the start's cell area" $final $final_cells \
    [expr { 100 * ($final_cells / $cells - 1) }]]
  return $failures
}

if { [catch { check $target $tolerance $cell_limit } failures] } {
  puts "FAIL check: $failures"
  exit 1
}
puts "checks failed: $failures"
exit [expr { $failures > 0 }]
