name,figure,value
ec_line,bench_head_latency_cycles,9
ec_line,bench_host_wait_states,9
ec_line,bench_tone_interval_cycles,4
ec_line,bench_tone_latency_cycles,11
ec_line,bench_traffic_end_ns,13153.5
ec_line,bench_traffic_start_ns,9177.5
ec_line,bench_window_visit_cycles,67658
ec_line,cell_area_um2,3581.74
ec_line,core_area_um2,6246.07
ec_line,die_area_um2,6443.78
ec_line,excepted_endpoints,12
ec_line,exceptions,10
ec_line,hold_slack_ns,0.000993
ec_line,max_delays_ns,0.884567
ec_line,period_ns,0.884567
ec_line,power_mw,3.81255
ec_line,setup_slack_ns,0.019552
ec_line,synth_cells,25083
ec_line,timed_endpoints,15773
ec_line,wire_length_um,97396.1
lepidolite_ec,bench_head_latency_cycles,9
lepidolite_ec,bench_host_wait_states,9
lepidolite_ec,bench_tone_interval_cycles,4
lepidolite_ec,bench_tone_latency_cycles,11
lepidolite_ec,bench_traffic_end_ns,13153.5
lepidolite_ec,bench_traffic_start_ns,9177.5
lepidolite_ec,bench_window_visit_cycles,67658
lepidolite_ec,cell_area_um2,8703.12
lepidolite_ec,core_area_um2,176739
lepidolite_ec,die_area_um2,177703
lepidolite_ec,excepted_endpoints,600
lepidolite_ec,exceptions,19
lepidolite_ec,hold_slack_ns,-0.427408
lepidolite_ec,max_delays_ns,15.7383
lepidolite_ec,period_ns,0.884567
lepidolite_ec,power_mw,157.493
lepidolite_ec,setup_slack_ns,0.020588
lepidolite_ec,synth_cells,45510
lepidolite_ec,timed_endpoints,62469
lepidolite_ec,wire_length_um,879427
