set corner $::env(CHECK_CORNER)
set setup [expr { [info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : 1 }]

set failures 0

proc result { verdict name detail } {
  global failures
  puts "$verdict $name: $detail"
  if { $verdict == "FAIL" } {
    incr failures
  }
}

# open items of the sign-off configuration, by key
proc pending_keys { } {
  set keys {}
  if { [info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)] } {
    set file [open $::env(CHECK_PENDING)]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key] } {
        lappend keys $key
      }
    }
    close $file
  }
  return $keys
}

proc is_pending { item } {
  foreach key [pending_keys] {
    if { [string match $key "mvr:slack:$item"] } {
      return 1
    }
  }
  return 0
}

# the flow's parasitics of the layout (read_parasitics)
source [file join [file dirname [info script]] parasitics.tcl]

proc check { corner setup } {
  set platform $::env(FLOW_PLATFORM)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]

  # every signal net with two ends or more has wires
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set ends [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr ends [expr { [[$iterm getMTerm] getSigType] ni {POWER GROUND} }]
    }
    if { $ends >= 2 && [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  result [expr { [llength $unrouted] ? "FAIL" : "PASS" }] routed_nets "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

  # violations that the router left, from its own report
  set report [open $::env(FLOW_DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  result [expr { $violations ? "FAIL" : "PASS" }] router_drc "$violations violations in [file tail $::env(FLOW_DRC_REPORT)]"

  # placement, macros included, and a connected grid on each supply
  set failed [catch { check_placement -verbose } message]
  result [expr { $failed ? "FAIL" : "PASS" }] placement [expr { $failed ? $message : "legal" }]
  foreach net {VDD VSS} {
    set failed [catch { check_power_grid -net $net } message]
    result [expr { $failed ? "FAIL" : "PASS" }] supply_$net [expr { $failed ? $message : "every shape and pin connected" }]
  }

  # worst slack of each clock; a miss that the sign-off configuration lists as open is reported only
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $platform
  set checks [expr { $setup ? {setup max hold min} : {hold min} }]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {kind delay} $checks {
      set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
      if { ![llength $paths] } {
        result FAIL ${kind}_$name "no timed path at $corner"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set item "$kind/func/$corner"
      if { $slack >= 0 } {
        set verdict PASS
      } elseif { [is_pending $item] } {
        set verdict PENDING
      } else {
        set verdict FAIL
      }
      result $verdict ${kind}_$name [format "worst slack %.3f ns at %s" $slack $corner]
    }
  }
}

if { [catch { check $corner $setup } error] } {
  puts "FAIL check: $error"
  exit 1
}
puts "checks failed: $failures"
exit [expr { $failures > 0 }]
