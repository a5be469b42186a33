set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$::env(HANDOFF_SRAM_CORNER).lib
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

# constraints with the port budgets' clock references resolved
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 6 $::env(HANDOFF_SDC)

# each reference register against its clock's mean arrival
proc clock_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set file [open $::env(HANDOFF_SDC)]
set written [read $file]
close $file
set references [regexp -all -inline {get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $written]
set seen {}
foreach {match clock name} $references {
  if { [dict exists $seen $clock] } {
    continue
  }
  dict set seen $clock $name
  lassign [clock_arrival [get_pins $name]] early late
  set mean [mean_clock_arrival $clock]
  puts [format "REFERENCE %s %s %s %.4f %.4f %.4f" $clock $corner $name $early $late $mean]
}
if { ![dict size $seen] } {
  error "no port delay in $::env(HANDOFF_SDC) refers to a register"
}
