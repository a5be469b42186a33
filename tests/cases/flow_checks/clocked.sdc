create_clock -name clk_core -period 7.692 [get_ports clk_core]
set_clock_uncertainty -setup 0.231 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk_core -max 3.8 [get_ports north_in]
set_input_delay -clock clk_core -min 0.0 [get_ports north_in]
set_output_delay -clock clk_core -max 3.1 [get_ports south_out]
set_output_delay -clock clk_core -min 0.0 [get_ports south_out]
set_false_path -from [get_ports rst_core_n]
