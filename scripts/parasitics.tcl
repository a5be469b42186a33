# parasitics: the flow's SPEF, extracted here when none is given, or none for an unrouted layout
proc read_parasitics { platform } {
  set spef [expr { [info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "" }]
  if { $spef == "none" } {
    puts "NOTE parasitics: none, the layout is timed with pin loads alone"
  } elseif { $spef != "" } {
    read_spef $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set file [file tempfile path .spef]
    close $file
    write_spef $path
    if { [file size $path] == 0 } {
      error "nothing was extracted from [file tail $::env(FLOW_DEF)]"
    }
    read_spef $path
    file delete $path
  }
}
