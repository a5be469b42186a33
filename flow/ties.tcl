# The flow gives every tied pin a tie cell of its own, and every flop of the kit has a reset pin, so
# each flop without a reset would take one tie cell for RESET_B alone. The tied pins are shared out
# again, up to eight to a tie, here in the order of their cells' names and after global placement
# by place.
set block [ord::get_db_block]
set ties_per_cell $::env(MVR_TIE_FANOUT)
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $inst]
      }
    }
  }
  set before [llength [lsort -unique [lmap load $loads { lindex $load 2 }]]]
  set kept {}
  set shared "NULL"
  set index 0
  foreach load [lsort -dictionary -index 0 $loads] {
    lassign $load name iterm tie
    if { $index % $ties_per_cell == 0 } {
      set shared [[$tie findITerm $pin] getNet]
      lappend kept $tie
    } elseif { [$iterm getNet] != $shared } {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $shared
      if { [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    incr index
  }
  puts "ties: [llength $loads] pins on $master, from $before cells to [llength $kept]"
}
