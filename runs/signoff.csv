name,figure,value
sge_tile,bench_cycles,853
sge_tile,bench_macs_per_cycle,384
sge_tile,bench_window_end_ns,853.5
sge_tile,bench_window_start_ns,584.501
sge_tile,cell_area_um2,4150.01
sge_tile,core_area_um2,6730.36
sge_tile,die_area_um2,6771.65
sge_tile,excepted_endpoints,0
sge_tile,exceptions,2
sge_tile,hold_slack_ns,0.00648
sge_tile,period_ns,1
sge_tile,power_mw,14.9361
sge_tile,setup_slack_ns,0.011835
sge_tile,synth_cells,27289
sge_tile,timed_endpoints,10912
sge_tile,wire_length_um,122790
sge_top,bench_cycles,853
sge_top,bench_macs_per_cycle,384
sge_top,bench_window_end_ns,853.5
sge_top,bench_window_start_ns,584.501
sge_top,cell_area_um2,2167.62
sge_top,core_area_um2,105491
sge_top,die_area_um2,108373
sge_top,excepted_endpoints,596
sge_top,exceptions,18
sge_top,hold_slack_ns,0.006119
sge_top,max_delays_ns,1
sge_top,period_ns,1
sge_top,power_mw,247.312
sge_top,setup_slack_ns,0.048889
sge_top,synth_cells,8818
sge_top,timed_endpoints,21030
sge_top,wire_length_um,652220
sge_top_eco1,bench_cycles,853
sge_top_eco1,bench_macs_per_cycle,384
sge_top_eco1,bench_window_end_ns,853.5
sge_top_eco1,bench_window_start_ns,584.501
sge_top_eco1,cell_area_um2,2239.46
sge_top_eco1,core_area_um2,105491
sge_top_eco1,die_area_um2,108373
sge_top_eco1,excepted_endpoints,648
sge_top_eco1,exceptions,18
sge_top_eco1,hold_slack_ns,0.00048
sge_top_eco1,max_delays_ns,1
sge_top_eco1,period_ns,1
sge_top_eco1,power_mw,247.489
sge_top_eco1,setup_slack_ns,0.048204
sge_top_eco1,synth_cells,9072
sge_top_eco1,timed_endpoints,21362
sge_top_eco1,wire_length_um,661792
