# source of the delays: the register at the mean clock arrival
create_clock -name clk_core -period 7.692 [get_ports {clk_core}]
set_input_delay 3.800000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_mvr.g_lane_2.u_lane_2.u_control.g_state_gates.g_row_state[2].state_sources[0][0]$_DFFE_PP_/CLK}] [get_ports {north_cur_cfg}]
