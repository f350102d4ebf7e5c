name,figure,value
veq,bench_latency_cycles,11
veq,bench_sustained_from_ns,4326.8
veq,bench_sustained_to_ns,149840
veq,bench_symbols_per_cycle,1
veq,cell_area_um2,823587
veq,core_area_um2,1.6444e+06
veq,die_area_um2,1.70755e+06
veq,excepted_endpoints,2902
veq,exceptions,12
veq,hold_slack_ns,0.02011
veq,max_delays_ns,47.2727
veq,period_ns,7.2727
veq,power_mw,87.4701
veq,setup_slack_ns,0.052148
veq,synth_cells,77923
veq,timed_endpoints,22438
veq,wire_length_um,2.74415e+06
