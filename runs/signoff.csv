name,figure,value
mvr,bench_cycles,501077
mvr,bench_mvectors_per_s,127.53
mvr,cell_area_um2,2.11021e+06
mvr,core_area_um2,6.72752e+06
mvr,die_area_um2,6.84278e+06
mvr,die_aspect,1.50021
mvr,excepted_endpoints,6
mvr,exceptions,5
mvr,hold_slack_ns,0.026182
mvr,max_delays_ns,3
mvr,period_ns,7.692
mvr,power_mw,165.678
mvr,setup_slack_ns,0.165521
mvr,synth_cells,107386
mvr,timed_endpoints,67826
mvr,wire_length_um,1.03205e+07
