# nets, buffers and loads of the scan enable, followed through buffers
proc scan_enable_network { block } {
  set port_net [[$block findBTerm scan_en] getNet]
  set nets [list $port_net]
  set buffers {}
  set sinks {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $buffers $sinks]
}
