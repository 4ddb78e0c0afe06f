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
alb_monitor,cell_area_um2,3758.67
alb_monitor,core_area_um2,10704.1
alb_monitor,die_area_um2,10860.9
alb_monitor,excepted_endpoints,0
alb_monitor,exceptions,1
alb_monitor,hold_slack_ns,0.008095
alb_monitor,period_ns,0.833
alb_monitor,power_mw,24.5354
alb_monitor,setup_slack_ns,0.028405
alb_monitor,synth_cells,25420
alb_monitor,timed_endpoints,24069
alb_monitor,wire_length_um,139775
alb_slice,bench_dead_path_us,6.653
alb_slice,bench_decision_rate_gps,4.7638
alb_slice,bench_latency_cycles,7
alb_slice,cell_area_um2,1014.77
alb_slice,core_area_um2,71914.1
alb_slice,die_area_um2,72212.3
alb_slice,excepted_endpoints,0
alb_slice,exceptions,1
alb_slice,hold_slack_ns,0.009694
alb_slice,period_ns,0.833
alb_slice,power_mw,175.036
alb_slice,setup_slack_ns,0.046758
alb_slice,synth_cells,4675
alb_slice,timed_endpoints,9012
alb_slice,wire_length_um,73415.3
