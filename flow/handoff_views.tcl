set out $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# database against its DEF
set counts [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]]
dict for {section count} $counts {
  set line [exec grep -m1 "^$section " $::env(HANDOFF_DEF)]
  if { [lindex $line 1] != $count } {
    error "$::env(HANDOFF_DEF) has [lindex $line 1] $section, the database $count"
  }
  puts "NOTE views: $count $section in the database and its DEF"
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/work/${design}_abstract.lef

# netlists
# Cells without a signal pin (fill, taps) are left out, as in the netlists that
# sign-off compares with the GDS. Antenna diodes stay, because the SPEF names their pins.
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
  set signals 0
  foreach terminal [$master getMTerms] {
    if { [$terminal getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals } {
    lappend physical $name
  }
}
puts "NOTE views: netlists without [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
