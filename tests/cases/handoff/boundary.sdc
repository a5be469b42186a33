# clocks
create_clock -name clk_core -period 7.692 [get_ports clk_core]
set_clock_uncertainty -setup 0.231 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

create_clock -name clk_fabric -period 5.000 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.150 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fabric]

set_propagated_clock [all_clocks]

# The derates are those of the block's own constraints. The model holds them in its
# checks only, so the chip's derates apply to its output arcs as they do here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
set_case_analysis 0 [get_ports scan_en]
set_load 0.010 [all_outputs]

# Port delays count from the clock edge at the clock pin, because the model
# has no register to refer to.
set core_inputs [get_ports {north_ref_data[*] north_ref_first north_ref_pair[*] north_ref_valid
                            north_cur_data[*] north_cur_cfg north_cur_valid south_ready}]
set core_outputs [get_ports {north_ref_ready north_cur_ready south_data[*] south_stripe[*]
                             south_row[*] south_first south_valid}]
set_input_delay -clock clk_core -max 3.8 $core_inputs
set_input_delay -clock clk_core -min 0.0 $core_inputs
set_output_delay -clock clk_core -max 3.1 $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs

set fabric_inputs [get_ports {pass_w_data[*] pass_w_tag[*] pass_w_valid pass_e_credit[*]}]
set fabric_outputs [get_ports {pass_e_data[*] pass_e_tag[*] pass_e_valid pass_w_credit[*]}]
set_input_delay -clock clk_fabric -max 2.75 $fabric_inputs
set_input_delay -clock clk_fabric -min 0.0 $fabric_inputs
set_output_delay -clock clk_fabric -max 2.25 $fabric_outputs
set_output_delay -clock clk_fabric -min 0.0 $fabric_outputs
