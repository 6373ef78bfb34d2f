name,figure,value
pvf_sector,bench_event_cycles,486
pvf_sector,bench_result_latency_cycles,300
pvf_sector,bench_vertex_latency_cycles,94
pvf_sector,cell_area_um2,2644.36
pvf_sector,core_area_um2,6545.25
pvf_sector,die_area_um2,6903.34
pvf_sector,excepted_endpoints,1492
pvf_sector,exceptions,10
pvf_sector,hold_slack_ns,0.004671
pvf_sector,max_delays_ns,21.386
pvf_sector,period_ns,0.9242
pvf_sector,power_mw,25.5164
pvf_sector,setup_slack_ns,0.067717
pvf_sector,synth_cells,14392
pvf_sector,timed_endpoints,17127
pvf_sector,wire_length_um,75091.2
pvf_top,bench_event_cycles,486
pvf_top,bench_result_latency_cycles,300
pvf_top,bench_vertex_latency_cycles,94
pvf_top,cell_area_um2,2673.59
pvf_top,core_area_um2,25214.9
pvf_top,die_area_um2,90773.8
pvf_top,excepted_endpoints,198
pvf_top,exceptions,25
pvf_top,hold_slack_ns,0.003968
pvf_top,max_delays_ns,56.337
pvf_top,period_ns,24.951
pvf_top,power_mw,212.3
pvf_top,setup_slack_ns,0.044952
pvf_top,synth_cells,11282
pvf_top,timed_endpoints,12243
pvf_top,wire_length_um,199173
