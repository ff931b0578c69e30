name,figure,value
sge_tile,bench_cycles,853
sge_tile,bench_macs_per_cycle,384
sge_tile,bench_window_end_ns,853.5
sge_tile,bench_window_start_ns,584.501
sge_tile,cell_area_um2,4141.13
sge_tile,core_area_um2,6647.78
sge_tile,die_area_um2,6689.07
sge_tile,excepted_endpoints,0
sge_tile,exceptions,2
sge_tile,hold_slack_ns,0.00727
sge_tile,period_ns,1
sge_tile,power_mw,14.8705
sge_tile,setup_slack_ns,0.014509
sge_tile,synth_cells,27289
sge_tile,timed_endpoints,10912
sge_tile,wire_length_um,122715
