# the flow's parasitics of the layout (read_parasitics)
source [file join [file dirname [info script]] parasitics.tcl]

# loads of scan_en behind the buffers of its tree
proc network_loads { port_pin } {
  set loads {}
  set nets [list [[$port_pin term] net]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $index] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [regexp {^sg13g2_buf_} [get_property $cell ref_name]] } {
        lappend nets [get_nets -of_objects [$cell find_pin X]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc report { } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLOW_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $platform
  set mode [file rootname [file tail $::env(FLOW_SDC)]]
  set failures 0

  # Both modes hold scan_en by case analysis and give it no input delay. Here it is released and
  # changes at the mean clock arrival of each clock, which every port budget counts from.
  set port [get_ports scan_en]
  set port_pin [sta::get_port_pin $port]
  if { [info commands at_mean_arrival] == "" } {
    error "$mode does not define at_mean_arrival"
  }
  unset_case_analysis $port
  set add {}
  set references [dict create]
  set groups {}
  foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    set_input_delay 0.0 {*}$reference {*}$add $port
    set add -add_delay
    dict set references [get_name $clock] [dict get $reference -reference_pin]
    lappend groups -group $clock
  }
  # the clocks are asynchronous, so each load is judged against its own clock alone
  set_clock_groups -asynchronous {*}$groups
  puts "NOTE scan_en $mode: changes at the mean arrival of [join [dict keys $references] { and }], arrivals in ns after it"

  # the kit names the scan enable of its scan flops and the test enable of its clock gate SCE alike
  set classes [dict create scan_flops {} clock_gates {} other_loads {}]
  foreach pin [get_pins -quiet -hierarchical */SCE] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^sg13g2_sdf} $ref] } {
      dict lappend classes scan_flops $pin
    } elseif { [regexp {^sg13g2_slgcp} $ref] } {
      dict lappend classes clock_gates $pin
    }
  }
  set enables [dict create]
  foreach pin [concat [dict get $classes scan_flops] [dict get $classes clock_gates]] {
    dict set enables $pin 1
  }
  foreach pin [network_loads $port_pin] {
    if { ![dict exists $enables $pin] } {
      dict lappend classes other_loads $pin
    }
  }

  dict for {class pins} $classes {
    if { ![llength $pins] } {
      if { $class != "other_loads" } {
        puts "FAIL $class: no pins in [file tail $::env(FLOW_DEF)]"
        incr failures
      }
      continue
    }

    # arrival after the change at the port's reference, the later of a rise and a fall
    set latest -inf
    set latest_pin ""
    set unknown {}
    set worst [dict create]
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        lappend unknown [get_full_name $pin]
        continue
      }
      set rise [expr { [get_property $pin arrival_max_rise] - [get_property $port_pin arrival_max_rise] }]
      set fall [expr { [get_property $pin arrival_max_fall] - [get_property $port_pin arrival_max_fall] }]
      set arrival [expr { max($rise, $fall) }]
      if { $arrival > $latest } {
        set latest $arrival
        set latest_pin $pin
      }

      # time before the capture edge by which scan_en must settle at its pin
      if { $class == "other_loads" } {
        set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
        set clock [get_property $path endpoint_clock]
      } else {
        set clock [get_property [[get_cells -of_objects $pin] find_pin CLK] clocks]
      }
      set name [get_name $clock]
      set lead [expr { [get_property $clock period] - $slack }]
      dict update worst $name entry {
        dict incr entry count
        if { ![dict exists $entry lead] || $lead > [dict get $entry lead] } {
          dict set entry lead $lead
          dict set entry slack $slack
          dict set entry pin $pin
        }
      }
    }
    if { [llength $unknown] } {
      puts "FAIL $class: [llength $unknown] of [llength $pins] pins have no constrained arrival [lrange $unknown 0 4]"
      incr failures
      continue
    }
    puts [format "NOTE %s %s: %d pins, latest arrival %.3f ns at %s (%s)" $class $mode \
      [llength $pins] $latest [get_full_name $latest_pin] [get_property [get_cells -of_objects $latest_pin] ref_name]]

    # the settling time along the worst path: arrival, setup or recovery time, the reference
    # register's clock arrival less the capture pin's, and the uncertainty less pessimism removal
    dict for {name entry} $worst {
      dict with entry {
        set reference [get_property [dict get $references $name] arrival_max_rise]
        set end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
        set endpoint [get_full_name [$end pin]]
        set delay [expr { [sta::time_sta_ui [$end data_arrival_time]] - $reference }]
        set setup [sta::time_sta_ui [$end margin]]
        set offset [expr { $reference - [sta::time_sta_ui [$end target_clk_delay]] }]
        puts [format "NOTE %s %s %s: %d pins, slack %.3f ns, settle %.3f ns before the capture edge at %s:\
          arrival %.3f, setup %.3f, clock offset %.3f, uncertainty %.3f ns" $class $mode $name $count $slack $lead \
          $endpoint $delay $setup $offset [expr { $lead - $delay - $setup - $offset }]]
      }
    }
  }
  return $failures
}

if { [catch { report } failures] } {
  puts "FAIL scan_enable: $failures"
  exit 1
}
puts "checks failed: $failures"
exit [expr { $failures > 0 }]
