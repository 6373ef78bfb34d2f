name,figure,value
pvf_sector,bench_event_cycles,486
pvf_sector,bench_result_latency_cycles,300
pvf_sector,bench_vertex_latency_cycles,94
pvf_sector,cell_area_um2,2894.98
pvf_sector,core_area_um2,6798.95
pvf_sector,die_area_um2,7162.86
pvf_sector,excepted_endpoints,1486
pvf_sector,exceptions,9
pvf_sector,hold_slack_ns,0.01079
pvf_sector,max_delays_ns,20.924
pvf_sector,period_ns,0.9242
pvf_sector,power_mw,25.5623
pvf_sector,setup_slack_ns,0.138343
pvf_sector,synth_cells,14471
pvf_sector,timed_endpoints,17107
pvf_sector,wire_length_um,79264.5
