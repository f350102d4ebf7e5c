name,figure,value
veq,bench_latency_cycles,10
veq,bench_sustained_from_ns,4326.8
veq,bench_sustained_to_ns,149832
veq,bench_symbols_per_cycle,1
veq,cell_area_um2,763050
veq,core_area_um2,1.6444e+06
veq,die_area_um2,1.70755e+06
veq,excepted_endpoints,2900
veq,exceptions,12
veq,hold_slack_ns,0.055206
veq,max_delays_ns,47.2727
veq,period_ns,7.2727
veq,power_mw,65.6146
veq,setup_slack_ns,0.146116
veq,synth_cells,47419
veq,timed_endpoints,22382
veq,wire_length_um,2.69231e+06
