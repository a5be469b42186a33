proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set kit_dir [setting KIT_DIR build/kit]
set out_dir [setting SYNTH_DIR build/synth]
file mkdir $out_dir

# libraries
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$sram.lef

# cells barred from mapping
# the removed list repeats what the restricted views already lack, so that a
# stale kit cannot let an off-list cell through
set barred {}
set removed [open $kit_dir/removed.txt]
foreach line [split [read $removed] "\n"] {
    if {[string trim $line] ne ""} { lappend barred [lindex $line 0] }
}
close $removed
if {![llength $barred]} { error "$kit_dir/removed.txt lists no cells" }
# scan twins are swapped in after the floorplan, and the rest follows the
# platform's own list (its clock gates are barred by the library already)
lappend barred sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2
set_dont_use -quiet $barred

# design
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across -min_size 200
set_reset_inputs rst_core_n
set top [setting SYNTH_TOP mvr]
set parameters {}
foreach parameter [setting SYNTH_PARAMETERS [expr {$top eq "mvr" ? "LANES=4" : ""}]] { lappend parameters -parameter $parameter }
read_rtl -top $top {*}$parameters [setting SYNTH_RTL [lsort [glob rtl/*.sv]]]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC constraints/mvr_func.sdc]

# instantiated clock gates stay even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# the mapper trades any slack it is given for area, and placement, scan flops
# and the tree take about a nanosecond of what it reports, so it maps against
# a tighter clk_core and the reports below use the constraints as written
set synthesis_margin [setting SYNTH_MARGIN_NS 1.0]
set_clock_uncertainty -setup [expr {0.231 + $synthesis_margin}] [get_clocks clk_core]
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages
set_clock_uncertainty -setup 0.231 [get_clocks clk_core]

# netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/drv.txt

set summary [open $out_dir/summary.txt w]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 20 -digits 3 > $out_dir/timing_$name.txt
    set report [open $out_dir/timing_$name.txt]
    set text [read $report]
    close $report
    if {![regexp {slack (-?[0-9.]+)} $text -> slack]} { set slack none }
    puts $summary "wns $name $slack"
}

# cells by unit, named by the first level of the instance path
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit_path [expr {[string match u_mvr.* $name] ? [string range $name 6 end] : $name}]
    set slash [string first / $unit_path]
    set unit [expr {$slash < 0 ? "top" : [string range $unit_path 0 $slash-1]}]
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set macros($unit) 0
        set area($unit) 0.0
    }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
    } else {
        incr cells($unit)
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
}
set total_cells 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
    puts $summary [format "unit %-24s %8d cells %12.1f um2 %3d macros" $unit $cells($unit) $area($unit) $macros($unit)]
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $summary [format "total %8d cells %12.1f um2" $total_cells $total_area]
close $summary
