# Electrical ECO on the routed database. The flow's own extraction reads long nets up to a fifth
# lighter than sign-off's, so the routed block is extracted here with the kit's rules, its wire
# capacitance scaled up by ECO_CAP_SCALE, and every driver that then breaks a slew or capacitance
# limit is upsized or buffered. The touched nets are routed again incrementally.
set platform $::env(PLATFORM_DIR)
set reports $::env(ECO_REPORTS)
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# the flow holds scan_en constant, which hides its nets from the limit checks
unset_case_analysis [get_ports scan_en]

# extraction with scaled wire capacitance
proc extract_scaled { name } {
  set raw $::reports/$name.raw.spef
  set scaled $::reports/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $raw
  set in [open $raw]
  set out [open $scaled w]
  set unit_lines 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $line -> value unit] } {
      set line "*C_UNIT [expr { $value * $::env(ECO_CAP_SCALE) }] $unit"
      incr unit_lines
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $raw
  if { $unit_lines != 1 } {
    utl::error FLW 821 "$raw has $unit_lines capacitance unit lines"
  }
  read_spef $scaled
}

# pins over a limit, read from the checks report; a line of another form stops the stage
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  set kind ""
  foreach line [split $text "\n"] {
    if { [string trim $line] == "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line] } {
      continue
    }
    if { [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line] } {
      puts $line
      continue
    }
    if { [regexp {^max (slew|capacitance)$} $line -> kind] } {
      continue
    }
    if { $kind != "" && [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack] } {
      lappend rows [list $kind $pin $limit $value]
      continue
    }
    utl::error FLW 822 "unread line in the limit report: $line"
  }
  return $rows
}

proc driver_of { pin_name } {
  set pin [get_pins $pin_name]
  if { [get_property $pin direction] == "output" } {
    return $pin
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { [llength $drivers] != 1 } {
    utl::error FLW 823 "net of $pin_name has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# functional slacks, with scan_en held as the flow's constraints hold it
proc worst_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
  unset_case_analysis [get_ports scan_en]
  return "setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}

extract_scaled before
set before [limit_violations]
set report [open $reports/eco.rpt w]
puts $report "capacitance scale $::env(ECO_CAP_SCALE), [llength $before] pins over a limit before"
puts $report "slow corner before: [worst_slacks]"
foreach row $before {
  puts $report "  before [join $row { }]"
}

# a macro's output limit of zero comes from the memory's view, not from a load it can drive
set drivers [dict create]
set macro_pins 0
foreach row $before {
  set driver [driver_of [lindex $row 1]]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if { [[$inst getMaster] isBlock] } {
    incr macro_pins
    continue
  }
  dict set drivers [get_full_name $driver] $inst
}
puts $report "memory output pins left as they are: $macro_pins"

# buffers and inverters go up in drive, any other driver gets a buffer behind it
set edits 0
set touched {}
dict for {pin_name inst} $drivers {
  set master [[$inst getMaster] getName]
  set larger ""
  if { [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive] } {
    foreach step {2 4 8} {
      if { $step > $drive && [$db findMaster ${family}_$step] != "NULL" } {
        set larger [$db findMaster ${family}_$step]
        break
      }
    }
  }
  set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
  if { $larger != "" } {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $larger
    $inst setDoNotTouch $held
    puts $report "  resized [$inst getName] $master -> [$larger getName]"
  } else {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -buffer_name eco_buffer -net_name eco_net]
    puts $report "  buffered [$net getName] behind [$inst getName] ($master) with [get_full_name $buffer]"
  }
  lappend touched $inst
  incr edits
}

if { $edits > 0 } {
  remove_fillers
  source $::env(MVR_ROOT)/flow/fastroute.tcl
  global_route -start_incremental

  # only new and resized cells move
  set edited [dict create]
  foreach inst $touched {
    dict set edited [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $edited [$inst getName]] \
        && ![string match eco_buffer* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst [$block getInsts] {
    if { [dict exists $edited [$inst getName]] || [string match eco_buffer* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 0
  if { [file exists $reports/eco_route_drc.rpt] } {
    set drc [open $reports/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    if { $violations > 0 } {
      utl::error FLW 824 "$violations router violations after the ECO"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_scaled after
  set after [limit_violations]
} else {
  set after $before
}

set remaining 0
foreach row $after {
  set driver [driver_of [lindex $row 1]]
  if { ![[[$block findInst [get_full_name [get_cells -of_objects $driver]]] getMaster] isBlock] } {
    incr remaining
  }
}
puts $report "slow corner after: [worst_slacks]"
puts $report "[llength $after] pins over a limit after, $remaining of them outside the memories"
foreach row $after {
  puts $report "  after [join $row { }]"
}
close $report
puts "eco: $edits edits, [llength $before] pins over a limit before and [llength $after] after, $remaining outside the memories"
if { $remaining > 0 } {
  utl::error FLW 825 "$remaining pins stay over a limit after the ECO"
}

write_db $::env(ECO_OUTPUT_DB)
