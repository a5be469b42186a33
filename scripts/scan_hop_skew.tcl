# hold buffers on scan hops against the clock skew between the two flops of each hop, at the
# fast corner, to tell whether skew between clock branches or the hop itself calls for them
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_def $::env(FLOW_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)
set block [ord::get_db_block]

# each scan input back through hold buffers to the flop before it
set bins [dict create]
set hops 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  set buffers 0
  set driver ""
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match hold* [[$driver getInst] getName]] } {
      break
    }
    incr buffers
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $driver == "" || ![regexp {^sg13g2_sdf} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set launch [get_property [get_pins [[$driver getInst] getName]/CLK] arrival_max_rise]
  set capture [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if { $launch == "" || $capture == "" } {
    error "no clock arrival at [$inst getName] or the flop before it"
  }
  dict lappend bins [expr { int(floor(($capture - $launch) / 0.05)) }] $buffers
  incr hops
}
if { $hops == 0 } {
  error "no scan hops found in [file tail $::env(FLOW_DEF)]"
}

puts "scan hops: $hops"
puts "capture - launch (ns)   hops   with hold buffers   hold buffers"
foreach bin [lsort -integer [dict keys $bins]] {
  set counts [dict get $bins $bin]
  set buffered 0
  set total 0
  foreach count $counts {
    incr total $count
    if { $count > 0 } {
      incr buffered
    }
  }
  puts [format "%6.2f to %5.2f   %7d   %17d   %12d" [expr { $bin * 0.05 }] [expr { ($bin + 1) * 0.05 }] \
    [llength $counts] $buffered $total]
}
