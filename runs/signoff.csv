name,figure,value
hsync,bench_report_latency_max,8
hsync,bench_sustained_carriers,40
hsync,bench_turn_cycles_max,42
hsync,cell_area_um2,745065
hsync,core_area_um2,2.29077e+06
hsync,die_area_um2,2.35817e+06
hsync,excepted_endpoints,11556
hsync,exceptions,4
hsync,hold_slack_ns,0.100386
hsync,max_delays_ns,57.27
hsync,period_ns,7.27
hsync,power_mw,35.5429
hsync,setup_slack_ns,1.36686
hsync,synth_cells,34049
hsync,timed_endpoints,35612
hsync,wire_length_um,3.70404e+06
hsync64,bench_report_latency_max,8
hsync64,bench_sustained_carriers,64
hsync64,bench_turn_cycles_max,42
hsync64,cell_area_um2,747578
hsync64,core_area_um2,3.01767e+06
hsync64,die_area_um2,3.09504e+06
hsync64,excepted_endpoints,11668
hsync64,exceptions,4
hsync64,hold_slack_ns,0.078838
hsync64,max_delays_ns,57.27
hsync64,period_ns,7.27
hsync64,power_mw,36.2442
hsync64,setup_slack_ns,0.574075
hsync64,synth_cells,34261
hsync64,timed_endpoints,35955
hsync64,wire_length_um,3.8682e+06
hsync_160,bench_report_latency_max,8
hsync_160,bench_sustained_carriers,40
hsync_160,bench_turn_cycles_max,42
hsync_160,cell_area_um2,745065
hsync_160,core_area_um2,2.29077e+06
hsync_160,die_area_um2,2.35817e+06
hsync_160,excepted_endpoints,11556
hsync_160,exceptions,4
hsync_160,hold_slack_ns,0.100386
hsync_160,max_delays_ns,56.25
hsync_160,period_ns,6.25
hsync_160,power_mw,41.3416
hsync_160,setup_slack_ns,0.346862
hsync_160,synth_cells,34049
hsync_160,timed_endpoints,35612
hsync_160,wire_length_um,3.70404e+06
hsync_compact,bench_report_latency_max,8
hsync_compact,bench_sustained_carriers,40
hsync_compact,bench_turn_cycles_max,42
hsync_compact,cell_area_um2,743824
hsync_compact,core_area_um2,1.94213e+06
hsync_compact,die_area_um2,2.0043e+06
hsync_compact,excepted_endpoints,11556
hsync_compact,exceptions,4
hsync_compact,hold_slack_ns,0.049776
hsync_compact,max_delays_ns,56.25
hsync_compact,period_ns,6.25
hsync_compact,power_mw,41.1361
hsync_compact,setup_slack_ns,0.190949
hsync_compact,synth_cells,34049
hsync_compact,timed_endpoints,35612
hsync_compact,wire_length_um,3.49758e+06
