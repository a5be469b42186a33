# Tied pins leave their tie cells during global placement, since the placer would pull the flops
# that share a tie together as if the tie net carried a signal. They are shared out again by place
# once the cells have settled.
set ::mvr_tie_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sg13g2_tiehi sg13g2_tielo} } {
    continue
  }
  set net [[$inst findITerm [expr { $master == "sg13g2_tiehi" ? "L_HI" : "L_LO" }]] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend ::mvr_tie_loads $master $iterm
      $iterm disconnect
    }
  }
}
