set corner $::env(CLOCK_CORNER)
set lead_target [expr { [info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : 0.4 }]
set lead_tolerance [expr { [info exists ::env(SRAM_CLOCK_LEAD_TOLERANCE)] ? $::env(SRAM_CLOCK_LEAD_TOLERANCE) : 0.1 }]
set lead_corner [expr { [info exists ::env(SRAM_CLOCK_LEAD_CORNER)] ? $::env(SRAM_CLOCK_LEAD_CORNER) : "slow_1p08V_125C" }]

# a pin's clock arrival, midway between the early and the late one
proc arrival { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# the flow's parasitics of the layout (read_parasitics)
source [file join [file dirname [info script]] parasitics.tcl]

proc check { corner lead_target lead_tolerance lead_corner } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLOW_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $platform
  set failures 0

  # insertion delay and skew over each clock's registers; the srams are no registers here
  set means [dict create]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if { ![get_property [get_cells -of_objects $pin] is_macro] } {
        lappend times [arrival $pin]
      }
    }
    if { ![llength $times] } {
      puts "FAIL clock_registers: $name has no registers at $corner"
      incr failures
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict set means $name [mean $times]
    puts [format "NOTE clock %-10s %s: %d registers, insertion delay mean %.3f ns, %.3f to %.3f ns, skew %.3f ns" \
      $name $corner [llength $times] [mean $times] $earliest $latest [expr { $latest - $earliest }]]
  }

  # Registers on the paths of the north and south ports must lie near the mean arrival, which the
  # port budgets count from: within 2% of the period or 300 ps, an sram within 3% or 500 ps.
  set cells {}
  set inputs [get_ports -quiet {north_* south_*} -filter "direction == input"]
  set outputs [get_ports -quiet {north_* south_*} -filter "direction == output"]
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { ![get_property $pin is_port] } {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if { ![get_property $pin is_port] } {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  set checked 0
  set outside {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock || name == A_CLK"] {
      set clocks [get_property $pin clocks]
      if { ![llength $clocks] } {
        continue
      }
      set clock [lindex $clocks 0]
      set period [get_property $clock period]
      set macro [get_property $cell is_macro]
      set window [expr { $macro ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3) }]
      set offset [expr { [arrival $pin] - [dict get $means [get_name $clock]] }]
      incr checked
      if { abs($offset) > $window } {
        lappend outside [format "%s %+.3f" [get_full_name $pin] $offset]
      }
    }
  }
  set verdict [expr { $checked > 0 && ![llength $outside] ? "PASS" : "FAIL" }]
  incr failures [expr { $verdict == "FAIL" }]
  puts [format "%s port_registers %s: %d clock pins on north and south port paths, %d outside their window %s" \
    $verdict $corner $checked [llength $outside] [lrange $outside 0 4]]

  # every sram clock pin ahead of the registers' mean by the specification's lead
  set leads {}
  foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    set clock [get_property $pin clocks]
    if { ![llength $clock] } {
      puts "FAIL sram_clock: [get_full_name $pin] has no clock"
      incr failures
      continue
    }
    set lead [expr { [dict get $means [get_name [lindex $clock 0]]] - [arrival $pin] }]
    lappend leads $lead
    if { $corner == $lead_corner } {
      set verdict [expr { abs($lead - $lead_target) <= $lead_tolerance ? "PASS" : "FAIL" }]
      incr failures [expr { $verdict == "FAIL" }]
    } else {
      set verdict NOTE
    }
    puts [format "%s sram_clock_lead %s: %s %.3f ns ahead, aim %.2f within %.2f at %s" $verdict $corner \
      [get_full_name $pin] $lead $lead_target $lead_tolerance $lead_corner]
  }
  if { ![llength $leads] } {
    puts "FAIL sram_clock: no sram clock pins"
    incr failures
  } else {
    puts [format "NOTE sram_clock_lead %s: %d pins, %.3f to %.3f ns ahead" $corner [llength $leads] \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  return $failures
}

if { [catch { check $corner $lead_target $lead_tolerance $lead_corner } failures] } {
  puts "FAIL check: $failures"
  exit 1
}
puts "checks failed: $failures"
exit [expr { $failures > 0 }]
