# the outline counts live cells only, and the scan flops in place of the plain ones
eliminate_dead_logic
source $::env(MVR_ROOT)/flow/scan_swap.tcl
if { [info exists ::env(MVR_SPARE_SHARE)] } {
  source $::env(MVR_ROOT)/flow/spares.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

# the tie cells that the floorplan will share out, one to each group of tied pins
foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set pins 0
  set ties 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && ![$inst isDoNotTouch] } {
      incr ties
      set net [[$inst findITerm $output] getNet]
      foreach iterm [expr { $net == "NULL" ? {} : [$net getITerms] }] {
        incr pins [$iterm isInputSignal]
      }
    }
  }
  set master [[ord::get_db] findMaster $master]
  set extra [expr { int(ceil(double($pins) / $::env(MVR_TIE_FANOUT))) - $ties }]
  set cell_area [expr { $cell_area + $extra * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cell_count $extra
}

# margins of whole sites and rows, with room for the edge pins
set site_width 0.48
set row_height 3.78
set margin_x [expr { 21 * $site_width }]
set margin_y [expr { 3 * $row_height }]
set utilization $::env(MVR_START_UTILIZATION)
set aspect $::env(MVR_DIE_ASPECT)

# die of the aspect whose core holds cells and macros at the utilization
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set b [expr { 2.0 * ($aspect * $margin_y + $margin_x) }]
set c [expr { 4.0 * $margin_x * $margin_y - $core_target }]
set die_height [expr { ($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) }]
set core_height [expr { ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]
set core_width [expr { ceil(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]
puts [format "outline: %d cells of %.0f um2 and %d macros of %.0f um2 at %.2f utilization need a core of %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area $utilization $core_target]
puts [format "outline: a %.1f:1 die with margins of %.2f and %.2f um, snapped up to sites of %.2f and rows of %.2f um, is %.2f x %.2f um" \
  $aspect $margin_x $margin_y $site_width $row_height $die_width $die_height]

# the outline frozen with the netlist wins over the one derived from this netlist
if { [file exists $::env(MVR_OUTLINE)] } {
  set outline [open $::env(MVR_OUTLINE)]
  lassign [string trim [read $outline]] die_width die_height
  close $outline
  puts "outline: frozen at $die_width x $die_height um"
}

set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { $die_height - 2 * $margin_y }]
set die_area [expr { $die_width * $die_height }]
set start_utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
puts [format "outline: die %.2f x %.2f um, %.3f mm2, aspect %.3f" \
  $die_width $die_height [expr { $die_area / 1e6 }] [expr { $die_width / $die_height }]]
puts [format "outline: core %.2f x %.2f um, starting utilization %.1f%%" \
  $core_width $core_height [expr { 100 * $start_utilization }]]

if { $die_area > $::env(MVR_MAX_DIE_AREA) } {
  utl::error FLW 802 [format "die of %.0f um2 is over the limit of %s um2" $die_area $::env(MVR_MAX_DIE_AREA)]
}

set outline [open $::env(RESULTS_DIR)/outline.txt w]
puts $outline [format "%.2f %.2f" $die_width $die_height]
close $outline

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
