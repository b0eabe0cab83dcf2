name,figure,value
garda_part,bench_cycles,118602
garda_part,bench_latency_cycles,40
garda_part,bench_traffic_end_ns,882730
garda_part,bench_traffic_start_ns,870695
garda_part,bench_vector_cycles,4
garda_part,cell_area_um2,636308
garda_part,core_area_um2,1.68611e+06
garda_part,die_area_um2,1.70841e+06
garda_part,excepted_endpoints,6654
garda_part,exceptions,6
garda_part,hold_slack_ns,0.100841
garda_part,max_delays_ns,7.5
garda_part,period_ns,7.518
garda_part,power_mw,5.83118
garda_part,setup_slack_ns,0.398014
garda_part,synth_cells,38873
garda_part,timed_endpoints,21199
garda_part,wire_length_um,2.0871e+06
garda_part-eco,bench_cycles,118602
garda_part-eco,bench_latency_cycles,40
garda_part-eco,bench_traffic_end_ns,882730
garda_part-eco,bench_traffic_start_ns,870695
garda_part-eco,bench_vector_cycles,4
garda_part-eco,cell_area_um2,659137
garda_part-eco,cells_changed,1639
garda_part-eco,core_area_um2,1.68611e+06
garda_part-eco,die_area_um2,1.70841e+06
garda_part-eco,excepted_endpoints,6878
garda_part-eco,exceptions,6
garda_part-eco,hold_slack_ns,0.10118
garda_part-eco,max_delays_ns,7.5
garda_part-eco,period_ns,7.518
garda_part-eco,power_mw,5.8579
garda_part-eco,setup_slack_ns,0.389678
garda_part-eco,synth_cells,31806
garda_part-eco,timed_endpoints,21871
garda_part-eco,wire_length_um,2.16609e+06
garda_rfi,bench_cycles,118602
garda_rfi,bench_latency_cycles,40
garda_rfi,bench_traffic_end_ns,882730
garda_rfi,bench_traffic_start_ns,870695
garda_rfi,bench_vector_cycles,4
garda_rfi,cell_area_um2,467373
garda_rfi,core_area_um2,1.15639e+07
garda_rfi,die_area_um2,1.16223e+07
garda_rfi,excepted_endpoints,30
garda_rfi,exceptions,5
garda_rfi,hold_slack_ns,-0.066359
garda_rfi,max_delays_ns,7.5
garda_rfi,period_ns,7.518
garda_rfi,power_mw,79.8503
garda_rfi,setup_slack_ns,-0.827748
garda_rfi,synth_cells,20934
garda_rfi,timed_endpoints,12945
garda_rfi,wire_length_um,3.11807e+06
