name,figure,value
pvf_sector,bench_event_cycles,486
pvf_sector,bench_result_latency_cycles,300
pvf_sector,bench_vertex_latency_cycles,94
pvf_sector,cell_area_um2,2653.73
pvf_sector,core_area_um2,6545.25
pvf_sector,die_area_um2,6903.34
pvf_sector,excepted_endpoints,1486
pvf_sector,exceptions,9
pvf_sector,hold_slack_ns,4.8e-05
pvf_sector,max_delays_ns,20.924
pvf_sector,period_ns,0.9242
pvf_sector,power_mw,25.5642
pvf_sector,setup_slack_ns,0.067723
pvf_sector,synth_cells,14471
pvf_sector,timed_endpoints,17107
pvf_sector,wire_length_um,76108.4
pvf_sector_eco,bench_event_cycles,486
pvf_sector_eco,bench_result_latency_cycles,300
pvf_sector_eco,bench_vertex_latency_cycles,94
pvf_sector_eco,cell_area_um2,2653.73
pvf_sector_eco,core_area_um2,6545.25
pvf_sector_eco,die_area_um2,6903.34
pvf_sector_eco,excepted_endpoints,1486
pvf_sector_eco,exceptions,9
pvf_sector_eco,hold_slack_ns,4.2e-05
pvf_sector_eco,max_delays_ns,20.924
pvf_sector_eco,period_ns,0.9242
pvf_sector_eco,power_mw,25.5751
pvf_sector_eco,setup_slack_ns,0.067723
pvf_sector_eco,synth_cells,14401
pvf_sector_eco,timed_endpoints,17131
pvf_sector_eco,wire_length_um,76423.2
pvf_top,bench_event_cycles,486
pvf_top,bench_result_latency_cycles,300
pvf_top,bench_vertex_latency_cycles,94
pvf_top,cell_area_um2,2663.42
pvf_top,core_area_um2,25214.9
pvf_top,die_area_um2,90773.8
pvf_top,excepted_endpoints,182
pvf_top,exceptions,24
pvf_top,hold_slack_ns,0.005456
pvf_top,max_delays_ns,55.875
pvf_top,period_ns,24.951
pvf_top,power_mw,212.632
pvf_top,setup_slack_ns,0.047943
pvf_top,synth_cells,10955
pvf_top,timed_endpoints,12195
pvf_top,wire_length_um,199418
pvf_top_eco,bench_event_cycles,486
pvf_top_eco,bench_result_latency_cycles,300
pvf_top_eco,bench_vertex_latency_cycles,94
pvf_top_eco,cell_area_um2,2663.42
pvf_top_eco,core_area_um2,25214.9
pvf_top_eco,die_area_um2,90773.8
pvf_top_eco,excepted_endpoints,182
pvf_top_eco,exceptions,24
pvf_top_eco,hold_slack_ns,0.005456
pvf_top_eco,max_delays_ns,55.875
pvf_top_eco,period_ns,24.951
pvf_top_eco,power_mw,212.719
pvf_top_eco,setup_slack_ns,0.047943
pvf_top_eco,synth_cells,10955
pvf_top_eco,timed_endpoints,12195
pvf_top_eco,wire_length_um,199418
