name,figure,value
veq,bench_latency_cycles,10
veq,bench_sustained_from_ns,3943.4
veq,bench_sustained_to_ns,137003
veq,bench_symbols_per_cycle,1
veq,cell_area_um2,817932
veq,core_area_um2,1.6444e+06
veq,die_area_um2,1.70755e+06
veq,excepted_endpoints,2904
veq,exceptions,12
veq,hold_slack_ns,0.060118
veq,max_delays_ns,46.6667
veq,period_ns,6.6667
veq,power_mw,72.5809
veq,setup_slack_ns,0.116191
veq,synth_cells,43687
veq,timed_endpoints,22608
veq,wire_length_um,2.79737e+06
veq_mr1,bench_latency_cycles,10
veq_mr1,bench_sustained_from_ns,4326.8
veq_mr1,bench_sustained_to_ns,149832
veq_mr1,bench_symbols_per_cycle,1
veq_mr1,cell_area_um2,794370
veq_mr1,core_area_um2,1.6444e+06
veq_mr1,die_area_um2,1.70755e+06
veq_mr1,excepted_endpoints,2910
veq_mr1,exceptions,12
veq_mr1,hold_slack_ns,0.055296
veq_mr1,max_delays_ns,47.2727
veq_mr1,period_ns,7.2727
veq_mr1,power_mw,66.6422
veq_mr1,setup_slack_ns,0.17717
veq_mr1,synth_cells,78072
veq_mr1,timed_endpoints,22587
veq_mr1,wire_length_um,2.75129e+06
