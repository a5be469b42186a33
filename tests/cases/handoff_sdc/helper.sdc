create_clock -name clk_core -period 7.692 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay 3.8 -clock clk_core -max -reference_pin $core [get_ports north_cur_cfg]
