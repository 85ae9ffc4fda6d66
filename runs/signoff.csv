name,figure,value
hsync,bench_report_latency_max,8
hsync,bench_sustained_carriers,40
hsync,bench_turn_cycles_max,42
hsync,cell_area_um2,755233
hsync,core_area_um2,2.29077e+06
hsync,die_area_um2,2.35817e+06
hsync,excepted_endpoints,11556
hsync,exceptions,4
hsync,hold_slack_ns,0.061735
hsync,max_delays_ns,57.27
hsync,period_ns,7.27
hsync,power_mw,44.5856
hsync,setup_slack_ns,0.33208
hsync,synth_cells,33863
hsync,timed_endpoints,35602
hsync,wire_length_um,3.78249e+06
