name,figure,value
zblend,bench_frame_gap_cycles,523
zblend,bench_latency_cycles,16
zblend,bench_tile_cycles,2048
zblend,cell_area_um2,7164.71
zblend,core_area_um2,35292.9
zblend,die_area_um2,36158.4
zblend,excepted_endpoints,14714
zblend,exceptions,21
zblend,hold_slack_ns,0.014017
zblend,max_delays_ns,10.909
zblend,period_ns,0.909
zblend,power_mw,67.2277
zblend,setup_slack_ns,0.032653
zblend,synth_cells,41331
zblend,timed_endpoints,33682
zblend,wire_length_um,494149
zblend_pair,bench_latency_cycles,16
zblend_pair,bench_tile_cycles,2048
zblend_pair,cell_area_um2,67.4471
zblend_pair,core_area_um2,77699.5
zblend_pair,die_area_um2,78000.6
zblend_pair,excepted_endpoints,38
zblend_pair,exceptions,12
zblend_pair,hold_slack_ns,-0.198636
zblend_pair,max_delays_ns,10.909
zblend_pair,period_ns,0.909
zblend_pair,power_mw,134.476
zblend_pair,setup_slack_ns,-0.216698
zblend_pair,synth_cells,2
zblend_pair,timed_endpoints,1380
zblend_pair,wire_length_um,3961.58
