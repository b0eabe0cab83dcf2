name,figure,value
garda_part,bench_cycles,118602
garda_part,bench_latency_cycles,40
garda_part,bench_traffic_end_ns,882730
garda_part,bench_traffic_start_ns,870695
garda_part,bench_vector_cycles,4
garda_part,cell_area_um2,633242
garda_part,core_area_um2,1.68124e+06
garda_part,die_area_um2,1.70349e+06
garda_part,excepted_endpoints,6654
garda_part,exceptions,6
garda_part,hold_slack_ns,0.123587
garda_part,max_delays_ns,7.5
garda_part,period_ns,7.518
garda_part,power_mw,5.7992
garda_part,setup_slack_ns,0.420512
garda_part,synth_cells,38876
garda_part,timed_endpoints,21199
garda_part,wire_length_um,1.99187e+06
