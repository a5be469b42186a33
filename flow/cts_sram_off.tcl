# the srams leave the clock for the tree's build, and join it afterwards on a branch of their own
set ::mvr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm A_CLK]
  if { [[$inst getMaster] isBlock] && $pin != "NULL" && [$pin getNet] != "NULL" } {
    lappend ::mvr_sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock: [llength $::mvr_sram_clocks] sram clock pins held back from the tree"
