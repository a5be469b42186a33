name,figure,value
mvr,bench_cycles,498018
mvr,bench_mvectors_per_s,128.31
mvr,cell_area_um2,2.13561e+06
mvr,core_area_um2,6.72752e+06
mvr,die_area_um2,6.84278e+06
mvr,die_aspect,1.50021
mvr,excepted_endpoints,6
mvr,exceptions,5
mvr,hold_slack_ns,0.011171
mvr,max_delays_ns,3
mvr,period_ns,7.692
mvr,power_mw,168.893
mvr,setup_slack_ns,0.334535
mvr,synth_cells,108904
mvr,timed_endpoints,68794
mvr,wire_length_um,1.05115e+07
mvr_2lane,bench_cycles,996040
mvr_2lane,bench_mvectors_per_s,64.15
mvr_2lane,cell_area_um2,1.15769e+06
mvr_2lane,core_area_um2,3.85741e+06
mvr_2lane,die_area_um2,3.94482e+06
mvr_2lane,die_aspect,1.50013
mvr_2lane,excepted_endpoints,6
mvr_2lane,exceptions,5
mvr_2lane,hold_slack_ns,0.032965
mvr_2lane,max_delays_ns,3
mvr_2lane,period_ns,7.692
mvr_2lane,power_mw,90.8466
mvr_2lane,setup_slack_ns,0.216709
mvr_2lane,synth_cells,56467
mvr_2lane,timed_endpoints,38535
mvr_2lane,wire_length_um,5.64612e+06
mvr_lp,bench_cycles,498018
mvr_lp,bench_mvectors_per_s,128.31
mvr_lp,cell_area_um2,2.1429e+06
mvr_lp,core_area_um2,6.72752e+06
mvr_lp,die_area_um2,6.84278e+06
mvr_lp,die_aspect,1.50021
mvr_lp,excepted_endpoints,6
mvr_lp,exceptions,5
mvr_lp,hold_slack_ns,0.028584
mvr_lp,max_delays_ns,3
mvr_lp,period_ns,7.692
mvr_lp,power_mw,140.744
mvr_lp,setup_slack_ns,0.466984
mvr_lp,synth_cells,106135
mvr_lp,timed_endpoints,68958
mvr_lp,wire_length_um,1.1101e+07
mvr_residual,bench_cycles,498018
mvr_residual,bench_mvectors_per_s,128.31
mvr_residual,cell_area_um2,2.13561e+06
mvr_residual,core_area_um2,6.72752e+06
mvr_residual,die_area_um2,6.84278e+06
mvr_residual,die_aspect,1.50021
mvr_residual,excepted_endpoints,6
mvr_residual,exceptions,5
mvr_residual,hold_slack_ns,0.011171
mvr_residual,max_delays_ns,3
mvr_residual,period_ns,7.692
mvr_residual,power_mw,168.835
mvr_residual,setup_slack_ns,0.334535
mvr_residual,synth_cells,108831
mvr_residual,timed_endpoints,68794
mvr_residual,wire_length_um,1.05116e+07
