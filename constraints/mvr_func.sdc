# clocks
create_clock -name clk_core -period 7.692 [get_ports clk_core]
set_clock_uncertainty -setup 0.231 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

create_clock -name clk_fabric -period 5.000 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.150 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fabric]

# No path joins clk_core and clk_fabric, so no clock group or exception is
# written between them. A path that appears is timed as synchronous and fails.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# functional mode holds every scan mux on its functional input
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# reference and current streams, north edge
set north_inputs [get_ports {north_ref_data[*] north_ref_first north_ref_pair[*] north_ref_valid
                             north_cur_data[*] north_cur_cfg north_cur_valid}]
set north_outputs [get_ports {north_ref_ready north_cur_ready}]
set_input_delay {*}$core -max 3.8 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 3.1 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# vector stream, south edge
set south_inputs [get_ports south_ready]
set south_outputs [get_ports {south_data[*] south_stripe[*] south_row[*] south_first south_valid}]
set_input_delay {*}$core -max 3.8 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 3.1 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# core reset
# rst_core_n is asserted asynchronously and only reaches the synchronizer's
# clear pins here, so it is bounded rather than timed to clk_core. The 3.0 ns
# bound keeps the synchronizer beside the reset pin in the north band.
set_max_delay -ignore_clock_latency 3.0 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# read-return bus and credit return
set pass_inputs [get_ports {pass_w_data[*] pass_w_tag[*] pass_w_valid pass_e_credit[*]}]
set pass_outputs [get_ports {pass_e_data[*] pass_e_tag[*] pass_e_valid pass_w_credit[*]}]
set_input_delay {*}$fabric -max 2.75 $pass_inputs
set_input_delay {*}$fabric -min 0.0 $pass_inputs
set_output_delay {*}$fabric -max 2.25 $pass_outputs
set_output_delay {*}$fabric -min 0.0 $pass_outputs

# scan chains
# chains 0 to 14 shift on clk_core and chain 15 on clk_fabric. Their ends lie
# beside the scan pins, so in this mode the ports take the budgets of their
# clock's other ports rather than being cut
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3.8 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3.1 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2.75 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2.25 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[15]}]
