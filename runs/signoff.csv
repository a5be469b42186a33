name,figure,value
mvr,bench_cycles,501077
mvr,bench_mvectors_per_s,127.53
mvr,cell_area_um2,2.09515e+06
mvr,core_area_um2,6.72752e+06
mvr,die_area_um2,6.84278e+06
mvr,die_aspect,1.50021
mvr,excepted_endpoints,6
mvr,exceptions,5
mvr,hold_slack_ns,0.019201
mvr,max_delays_ns,3
mvr,period_ns,7.692
mvr,power_mw,165.575
mvr,setup_slack_ns,0.314105
mvr,synth_cells,107260
mvr,timed_endpoints,67826
mvr,wire_length_um,1.03522e+07
mvr_2lane,bench_cycles,1.00216e+06
mvr_2lane,bench_mvectors_per_s,63.76
mvr_2lane,cell_area_um2,1.13787e+06
mvr_2lane,core_area_um2,3.85741e+06
mvr_2lane,die_area_um2,3.94482e+06
mvr_2lane,die_aspect,1.50013
mvr_2lane,excepted_endpoints,6
mvr_2lane,exceptions,5
mvr_2lane,hold_slack_ns,0.029846
mvr_2lane,max_delays_ns,3
mvr_2lane,period_ns,7.692
mvr_2lane,power_mw,88.6319
mvr_2lane,setup_slack_ns,0.035684
mvr_2lane,synth_cells,55701
mvr_2lane,timed_endpoints,38051
mvr_2lane,wire_length_um,5.43006e+06
mvr_lp,bench_cycles,501077
mvr_lp,bench_mvectors_per_s,127.53
mvr_lp,cell_area_um2,2.10529e+06
mvr_lp,core_area_um2,6.72752e+06
mvr_lp,die_area_um2,6.84278e+06
mvr_lp,die_aspect,1.50021
mvr_lp,excepted_endpoints,6
mvr_lp,exceptions,5
mvr_lp,hold_slack_ns,0.048174
mvr_lp,max_delays_ns,3
mvr_lp,period_ns,7.692
mvr_lp,power_mw,137.148
mvr_lp,setup_slack_ns,0.143507
mvr_lp,synth_cells,104602
mvr_lp,timed_endpoints,67990
mvr_lp,wire_length_um,1.09488e+07
mvr_residual,bench_cycles,501077
mvr_residual,bench_mvectors_per_s,127.53
mvr_residual,cell_area_um2,2.09515e+06
mvr_residual,core_area_um2,6.72752e+06
mvr_residual,die_area_um2,6.84278e+06
mvr_residual,die_aspect,1.50021
mvr_residual,excepted_endpoints,6
mvr_residual,exceptions,5
mvr_residual,hold_slack_ns,0.019201
mvr_residual,max_delays_ns,3
mvr_residual,period_ns,7.692
mvr_residual,power_mw,165.534
mvr_residual,setup_slack_ns,0.314022
mvr_residual,synth_cells,107191
mvr_residual,timed_endpoints,67826
mvr_residual,wire_length_um,1.03542e+07
