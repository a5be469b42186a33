# Metal-only ECO of the residual scale on the released database. Every cell keeps its master and
# its place. The input of each residual register moves from the limit logic to sum bit K+2 of its
# own lane, and the limit gates stay in place with their inputs as they are and no load.
set platform $::env(PLATFORM_DIR)
set reports $::env(ECO_REPORTS)
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# Nets that carry a register's output unchanged: its own Q net and every net behind buffers or
# an even number of inverters of the repair trees. Timing repair drove each sum bit to the step
# logic by such trees, so a copy of each bit already runs beside the residual registers.
proc signal_copies { net } {
  set copies [list $net]
  set queue [list [list $net 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        set stage_inverts 0
      } elseif { [string match sg13g2_inv_* $master] } {
        set stage_inverts 1
      } else {
        continue
      }
      set output [$inst findITerm [expr { $stage_inverts ? "Y" : "X" }]]
      set next [$output getNet]
      if { $next == "NULL" } {
        continue
      }
      set parity [expr { $inverted ^ $stage_inverts }]
      if { !$parity } {
        lappend copies $next
      }
      lappend queue [list $next $parity]
    }
  }
  return $copies
}

proc pin_distance { a b } {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# The nearest pin of any copy of the source register's output whose driver can take one more
# load within the library's fanout limit.
proc nearest_copy { sink source } {
  set best ""
  set best_distance ""
  foreach net [signal_copies [[$source findITerm Q] getNet]] {
    if { [load_count $net] + [dict get $::added $net] >= $::env(ECO_MAX_FANOUT) } {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [pin_distance $sink $iterm]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# residual registers and their sum bits, by name
set edits {}
set ::added [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(.+)\.u_datapath\.out_residual\\\[(\d+)\\\]\$_DFF_P_$} [$inst getName] -> lane bit] } {
    continue
  }
  set source_name "$lane.u_datapath.u_dot.sum\\\[[expr { $bit + 2 }]\\\]\$_DFF_P_"
  set source [$block findInst $source_name]
  if { $source == "NULL" } {
    utl::error FLW 831 "no register $source_name for [$inst getName]"
  }
  set sink [$inst findITerm D]
  set old [$sink getNet]
  foreach net [signal_copies [[$source findITerm Q] getNet]] {
    if { ![dict exists $::added $net] } {
      dict set ::added $net 0
    }
  }
  lassign [nearest_copy $sink $source] new distance
  if { $new == "" } {
    utl::error FLW 837 "no copy of [$source getName] can drive [$inst getName]"
  }
  dict incr ::added $new
  lappend edits [list $inst $sink $old $new $source $distance]
}
if { [llength $edits] != $::env(ECO_REGISTERS) } {
  utl::error FLW 832 "[llength $edits] residual registers found, $::env(ECO_REGISTERS) expected"
}

# every old input net must feed the register alone, so that nothing else loses its signal
foreach edit $edits {
  lassign $edit inst sink old
  set loads [load_count $old]
  if { $loads != 1 } {
    utl::error FLW 833 "[$old getName] at [$inst getName] has $loads loads"
  }
}

# An old input net's wire, decoded into paths, without the via on the given pin and the paths of
# the layer above that end where it stood. A wire holding anything but paths, points, vias and
# patches stops the stage.
proc trim_wire { net iterm } {
  set box [$iterm getBBox]
  set paths {}
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    set id [$decoder getJunctionId]
    switch $op {
      0 { if { [llength $path] } { lappend paths $path }
          set path [list [list path [$decoder getLayer] [$decoder getWireType]]] }
      1 { if { [llength $path] } { lappend paths $path }
          set path [list [list junction [$decoder getJunctionValue] [$decoder getWireType]]] }
      4 { lappend path [list point $id {*}[$decoder getPoint]] }
      5 { lappend path [list point_ext $id {*}[$decoder getPoint_ext]] }
      7 { lappend path [list via $id [$decoder getTechVia]] }
      8 { lappend path [list rect $id {*}[$decoder getRect]] }
      default { utl::error FLW 835 "wire of [$net getName] has an operation $op that this stage does not copy" }
    }
  }
  if { [llength $path] } { lappend paths $path }
  # the via paths on the pin, then every path of the layer above that starts or ends where one stood
  set kept {}
  set dropped 0
  set cuts {}
  foreach path $paths {
    lassign [lindex $path 0] kind layer
    if { $kind == "path" && [llength $path] == 3 && [lindex $path 1 0] == "point" && [lindex $path 2 0] == "via" } {
      lassign [lindex $path 1] - - x y
      if { [$layer getRoutingLevel] == 1 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        incr dropped
        lappend cuts [list $x $y]
        continue
      }
    }
    lappend kept $path
  }
  set paths $kept
  set kept {}
  foreach path $paths {
    lassign [lindex $path 0] kind layer
    set ends {}
    foreach shape [lrange $path 1 end] {
      if { [lindex $shape 0] == "point" || [lindex $shape 0] == "point_ext" } {
        lappend ends [lrange $shape 2 3]
      }
    }
    if { $kind == "path" && [$layer getRoutingLevel] == 2 && [llength $ends]
         && ([lsearch -exact $cuts [lindex $ends 0]] >= 0 || [lsearch -exact $cuts [lindex $ends end]] >= 0) } {
      continue
    }
    lappend kept $path
  }
  if { $dropped != 1 } {
    utl::error FLW 836 "[$net getName] has $dropped vias on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $kept
}

# paths written into a wire, with junctions renumbered
proc write_paths { wire paths } {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach path $paths {
    lassign [lindex $path 0] kind value type
    if { $kind == "path" } {
      $encoder newPath $value $type
    } else {
      $encoder newPath [dict get $ids $value] $type
    }
    foreach shape [lrange $path 1 end] {
      lassign $shape what id
      switch $what {
        point { dict set ids $id [$encoder addPoint {*}[lrange $shape 2 end]] }
        point_ext { dict set ids $id [$encoder addPoint {*}[lrange $shape 2 end]] }
        via { dict set ids $id [$encoder addTechVia [lindex $shape 2]] }
        rect { $encoder addRect {*}[lrange $shape 2 end] }
      }
    }
  }
  $encoder end
}

# Each old connection is kept as routed and handed to the new net: its wire is cut at the limit
# gate's output and joins the wire of the sum bit's copy, so that the router only has to bridge
# the two. The limit gates keep their old nets, without wire or load.
source $::env(MVR_ROOT)/flow/fastroute.tcl
global_route -start_incremental
set report [open $reports/eco_residual.rpt w]
puts $report "register | old input | new input | source | distance (um)"
foreach edit $edits {
  lassign $edit inst sink old new source distance
  set driver ""
  foreach iterm [$old getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set kept [trim_wire $old $driver]
  $sink disconnect
  $sink connect $new
  odb::dbWire_destroy [$old getWire]
  set moved [odb::dbWire_create $old]
  write_paths $moved $kept
  [$new getWire] append $moved
  odb::dbWire_destroy $moved
  puts $report [format "%s | %s | %s | %s | %.2f" [$inst getName] [$old getName] [$new getName] \
    [$source getName] [expr { $distance / 1000.0 }]]
}
global_route -end_incremental

set drc_report $reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 0
set violations 0
if { [file exists $drc_report] } {
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts $report "router violations: $violations"
close $report
if { $violations > 0 } {
  utl::error FLW 834 "$violations router violations after the residual ECO"
}
write_db $::env(ECO_OUTPUT_DB)
