# inputs
foreach variable {RESIDUAL_LEFS RESIDUAL_DEF RESIDUAL_LIBS RESIDUAL_SPEF RESIDUAL_SDC} {
  foreach file $::env($variable) {
    if { ![file readable $file] } {
      error "$variable: no file $file"
    }
  }
}

# layout and one corner
foreach lef $::env(RESIDUAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(RESIDUAL_LIBS) {
  read_liberty $lib
}
read_def $::env(RESIDUAL_DEF)
read_spef $::env(RESIDUAL_SPEF)

# The parasitics are read ahead of the constraints because the port budgets refer to the register
# nearest the mean clock arrival, which must be measured on the extracted tree as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(RESIDUAL_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# data inputs of the residual registers
set endpoints {}
foreach cell [all_registers -cells] {
  if { ![regexp {u_datapath\.out_residual\[\d+\]} [get_full_name $cell]] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq "D" } {
      lappend endpoints $pin
    }
  }
}
if { [llength $endpoints] != $::env(RESIDUAL_REGISTERS) } {
  error "found [llength $endpoints] residual register inputs, expected $::env(RESIDUAL_REGISTERS)"
}

# worst path into each of them
set unconstrained 0
foreach side {max min} {
  set rows {}
  foreach pin $endpoints {
    set paths [find_timing_paths -to $pin -path_delay $side]
    if { ![llength $paths] } {
      puts "UNCONSTRAINED $side [get_full_name $pin]"
      incr unconstrained
      continue
    }
    set path [lindex $paths 0]
    lappend rows [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
  }
  set ordered($side) [lsort -real -index 0 $rows]
}
if { $unconstrained } {
  error "$unconstrained setup and hold checks of the residual register inputs have no constrained path"
}

foreach {side check} {max setup min hold} {
  foreach row $ordered($side) {
    lassign $row slack endpoint startpoint
    puts [format "ENDPOINT %s %.4f %s %s" $check $slack $endpoint $startpoint]
  }
}
puts [format "SLACK residual setup %.4f hold %.4f all setup %.4f hold %.4f" \
  [lindex $ordered(max) 0 0] [lindex $ordered(min) 0 0] [worst_slack -max] [worst_slack -min]]
