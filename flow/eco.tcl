# ECO on the routed database. The flow's own extraction reads long nets up to a fifth lighter than
# sign-off's, so the routed block is extracted here with the kit's rules, its wire capacitance
# scaled up by ECO_CAP_SCALE. Every driver that then breaks a slew or capacitance limit is upsized
# or buffered, and on each path that misses setup every cell with a slow output edge is upsized.
# The touched nets are routed again incrementally, in rounds until nothing is left or nothing
# more can be done.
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
  file delete $scaled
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

# the next drive of the same cell in the restricted library, or nothing
proc larger_master { inst } {
  if { ![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> family drive] } {
    return ""
  }
  foreach step {2 4 8} {
    set master [[ord::get_db] findMaster ${family}_$step]
    if { $step > $drive && $master != "NULL" } {
      return $master
    }
  }
  return ""
}

proc resize { inst master } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

proc is_memory { pin } {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

# a macro's output limit of zero comes from the memory's view, not from a load it can drive
proc electrical_edits { rows } {
  set edits {}
  set drivers [dict create]
  foreach row $rows {
    set driver [driver_of [lindex $row 1]]
    if { ![is_memory $driver] } {
      dict set drivers [get_full_name $driver] 1
    }
  }
  foreach pin_name [dict keys $drivers] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
    set master [[$inst getMaster] getName]
    set larger [expr { [regexp {^sg13g2_(buf|inv)_} $master] ? [larger_master $inst] : "" }]
    if { $larger != "" } {
      resize $inst $larger
      lappend edits $inst "resized [$inst getName] $master -> [$larger getName]"
    } else {
      set net [get_nets -of_objects [get_pins $pin_name]]
      set buffer [insert_buffer -net $net -buffer_cell $::env(ECO_BUFFER) -buffer_name eco_buffer \
        -net_name eco_net]
      lappend edits [$::block findInst [get_full_name $buffer]] \
        "buffered [get_full_name $net] behind [$inst getName] ($master) with [get_full_name $buffer]"
    }
  }
  return $edits
}

# cells on paths within ECO_SETUP_MARGIN of failing whose output edge is slower than the given slew
# go up one drive
proc setup_edits { slow_edge } {
  set_case_analysis 0 [get_ports scan_en]
  set edits {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] != "output" || [is_memory $pin] } {
        continue
      }
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { [dict exists $seen [$inst getName]] || [get_property $pin slew_max] <= $slow_edge } {
        continue
      }
      dict set seen [$inst getName] 1
      set larger [larger_master $inst]
      if { $larger != "" } {
        set master [[$inst getMaster] getName]
        resize $inst $larger
        lappend edits $inst [format "resized %s %s -> %s on a path at %.3f ns" [$inst getName] $master \
          [$larger getName] [get_property $path slack]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $edits
}

# legalize the edited cells only, route their nets again and fill
proc reroute { insts } {
  remove_fillers
  source $::env(MVR_ROOT)/flow/fastroute.tcl
  global_route -start_incremental
  set edited [dict create]
  foreach inst $insts {
    dict set edited [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $edited [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set drc_report $::reports/eco_route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 0
  if { [file exists $drc_report] } {
    set drc [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    if { $violations > 0 } {
      utl::error FLW 824 "$violations router violations after the ECO"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

proc outside_memories { rows } {
  set count 0
  foreach row $rows {
    if { ![is_memory [driver_of [lindex $row 1]]] } {
      incr count
    }
  }
  return $count
}

proc worst_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

set report [open $reports/eco.rpt w]
puts $report "capacitance scale $::env(ECO_CAP_SCALE)"
set total 0

# Timing repair can move an input port's loads off its port buffer. A port whose net reaches
# anything but buffers, inverters and antenna diodes gets a buffer of its own again, so that the
# chip sees one known load at each pin.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set direct [lmap iterm [$net getITerms] {
    expr { [regexp {^sg13g2_(buf_|inv_|antenna)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm }
  }]
  if { [llength $direct] } {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_BUFFER) \
      -buffer_name eco_port_buffer -net_name eco_port_net]
    lappend port_buffers [$block findInst [get_full_name $buffer]]
    puts $report "  buffered port [$bterm getName], which reached [llength $direct] pins of logic"
  }
}
if { [llength $port_buffers] } {
  reroute $port_buffers
  incr total [llength $port_buffers]
}

# A round whose upsizing leaves the worst setup slack lower than before it, through the load that
# larger cells put on their drivers, is undone, and the rounds stop there.
set previous_setup ""
set previous_resized {}
for { set round 0 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  extract_scaled round_$round
  set rows [limit_violations]
  set setup [worst_setup]
  if { $previous_setup != "" && $setup < $previous_setup && [llength $previous_resized] } {
    puts $report [format "round %d: setup %.3f ns, worse than %.3f ns, so the last round's upsizing is undone" \
      $round [expr { $setup * 1e9 }] [expr { $previous_setup * 1e9 }]]
    set insts {}
    foreach {inst master} $previous_resized {
      resize $inst $master
      lappend insts $inst
    }
    incr total -[llength $insts]
    reroute $insts
    extract_scaled undone
    set rows [limit_violations]
    break
  }
  set previous_setup $setup
  puts $report "round $round: [worst_slacks], [outside_memories $rows] pins over a limit outside the memories"
  foreach row $rows {
    if { ![is_memory [driver_of [lindex $row 1]]] } {
      puts $report "  [join $row { }]"
    }
  }
  if { $round == $::env(ECO_ROUNDS) } {
    break
  }

  # each round looks at faster edges than the one before
  set slow_edge [expr { $::env(ECO_SLOW_EDGE) * pow(0.6, $round) }]
  set electrical [electrical_edits $rows]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  set timing [setup_edits $slow_edge]
  set previous_resized {}
  foreach {inst text} $timing {
    lappend previous_resized $inst [dict get $masters [$inst getName]]
  }
  set edits [concat $electrical $timing]
  if { ![llength $edits] } {
    break
  }
  set insts {}
  foreach {inst text} $edits {
    puts $report "  $text"
    lappend insts $inst
  }
  incr total [llength $insts]
  reroute $insts
}
set_case_analysis 0 [get_ports scan_en]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]]
unset_case_analysis [get_ports scan_en]
set remaining [outside_memories $rows]
puts $report "after: [worst_slacks], $remaining pins over a limit outside the memories, $failing endpoints miss setup"
close $report
puts "eco: $total edits, $remaining pins over a limit and $failing setup endpoints left"

if { $remaining > 0 } {
  utl::error FLW 825 "$remaining pins stay over a limit after the ECO"
}
write_db $::env(ECO_OUTPUT_DB)
