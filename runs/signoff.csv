name,figure,value
alb_lane,bench_dead_path_us,6.653
alb_lane,bench_decision_rate_gps,4.7638
alb_lane,bench_latency_cycles,7
alb_lane,cell_area_um2,3879.1
alb_lane,core_area_um2,10838.5
alb_lane,die_area_um2,10972.7
alb_lane,excepted_endpoints,0
alb_lane,exceptions,1
alb_lane,hold_slack_ns,0.010681
alb_lane,period_ns,0.833
alb_lane,power_mw,36.6157
alb_lane,setup_slack_ns,0.028633
alb_lane,synth_cells,26843
alb_lane,timed_endpoints,20545
alb_lane,wire_length_um,167609
alb_monitor,bench_dead_path_us,6.653
alb_monitor,bench_decision_rate_gps,4.7638
alb_monitor,bench_latency_cycles,7
alb_monitor,cell_area_um2,3753.64
alb_monitor,core_area_um2,10704.1
alb_monitor,die_area_um2,10860.9
alb_monitor,excepted_endpoints,0
alb_monitor,exceptions,1
alb_monitor,hold_slack_ns,0.007557
alb_monitor,period_ns,0.833
alb_monitor,power_mw,24.4971
alb_monitor,setup_slack_ns,0.02578
alb_monitor,synth_cells,25420
alb_monitor,timed_endpoints,24069
alb_monitor,wire_length_um,139470
alb_slice,bench_dead_path_us,6.653
alb_slice,bench_decision_rate_gps,4.7638
alb_slice,bench_latency_cycles,7
alb_slice,cell_area_um2,1023.05
alb_slice,core_area_um2,71914.1
alb_slice,die_area_um2,72212.3
alb_slice,excepted_endpoints,0
alb_slice,exceptions,1
alb_slice,hold_slack_ns,0.011251
alb_slice,period_ns,0.833
alb_slice,power_mw,174.86
alb_slice,setup_slack_ns,0.037158
alb_slice,synth_cells,4675
alb_slice,timed_endpoints,9012
alb_slice,wire_length_um,73325.7
