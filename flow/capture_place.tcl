# Registers that capture a flat sram's read data are taken to the rows along its pin edge, each
# under its A_DOUT pin as far as the band reaches, and legalization finds the site. Their loads lie
# north of the sram, and the placer left them there, behind a wire round the sram and the buffers
# that it put on that wire, which go too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr { round(3.78 * $dbu) }]
set pin_keep_out [expr { round(4.0 * $dbu) }]

proc capture_registers { iterm } {
  set found {}
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return $found
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      lappend ::capture_repeaters $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[capture_registers $output]
        }
      }
    } elseif { [[$load getMTerm] getName] == "D" } {
      lappend found $inst
    }
  }
  return $found
}

foreach name $::env(MVR_CAPTURE_SRAMS) {
  set sram [$block findInst $name]
  if { $sram == "NULL" } {
    utl::error FLW 830 "no sram $name for its capture registers"
  }
  set box [$sram getBBox]

  # the band between the two upright srams under the flat one
  set band_left [$box xMin]
  set band_right [$box xMax]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if { ![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}
         || [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax] || [$other yMax] > [$box yMin] } {
      continue
    }
    if { [$inst getOrient] == "R90" } {
      set band_left [expr { max($band_left, [$other xMax] + $pin_keep_out) }]
    } else {
      set band_right [expr { min($band_right, [$other xMin] - $pin_keep_out) }]
    }
  }
  set y [expr { [$box yMin] - $pin_keep_out - $row_height }]

  set moved 0
  set farthest 0
  set ::capture_repeaters {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach register [capture_registers $iterm] {
      set width [[$register getMaster] getWidth]
      set x [expr { max($band_left, min($band_right - $width, $pin_x - $width / 2)) }]
      lassign [$register getLocation] old_x old_y
      set farthest [expr { max($farthest, abs($old_x - $x) + abs($old_y - $y)) }]
      $register setLocation $x $y
      incr moved
    }
  }

  # inverters stay, next to the sram's pins
  set buffers {}
  foreach inst [lsort -unique $::capture_repeaters] {
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend buffers [$inst getName]
    } else {
      $inst setLocation [expr { max($band_left, min($band_right, [lindex [$inst getLocation] 0])) }] $y
    }
  }
  if { [llength $buffers] } {
    remove_buffers [get_cells $buffers]
  }
  puts [format "capture: %d registers of %s, %d buffers removed, to the band from x %.1f to %.1f um under y %.1f um, farthest move %.0f um" \
    $moved $name [llength $buffers] [expr { double($band_left) / $dbu }] [expr { double($band_right) / $dbu }] \
    [expr { double($y) / $dbu }] [expr { double($farthest) / $dbu }]]
}
