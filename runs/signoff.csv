name,figure,value
zblend,bench_frame_gap_cycles,1023
zblend,bench_latency_cycles,16
zblend,bench_tile_cycles,2048
zblend,cell_area_um2,7230.27
zblend,core_area_um2,35292.9
zblend,die_area_um2,36152
zblend,excepted_endpoints,21292
zblend,exceptions,30
zblend,hold_slack_ns,0.014728
zblend,max_delays_ns,13.07
zblend,period_ns,0.8
zblend,power_mw,79.7311
zblend,setup_slack_ns,0.034213
zblend,synth_cells,37742
zblend,timed_endpoints,50744
zblend,wire_length_um,507213
zblend_eco,bench_frame_gap_cycles,1023
zblend_eco,bench_latency_cycles,16
zblend_eco,bench_tile_cycles,2048
zblend_eco,cell_area_um2,7164.71
zblend_eco,core_area_um2,35292.9
zblend_eco,die_area_um2,36158.4
zblend_eco,excepted_endpoints,14720
zblend_eco,exceptions,21
zblend_eco,hold_slack_ns,0.014017
zblend_eco,max_delays_ns,10.909
zblend_eco,period_ns,0.909
zblend_eco,power_mw,69.7227
zblend_eco,setup_slack_ns,0.032654
zblend_eco,synth_cells,41271
zblend_eco,timed_endpoints,33682
zblend_eco,wire_length_um,494267
zblend_pair,bench_latency_cycles,16
zblend_pair,bench_tile_cycles,2048
zblend_pair,cell_area_um2,67.4471
zblend_pair,core_area_um2,77699.5
zblend_pair,die_area_um2,77987.3
zblend_pair,excepted_endpoints,70
zblend_pair,exceptions,13
zblend_pair,hold_slack_ns,-0.225727
zblend_pair,max_delays_ns,12.4
zblend_pair,period_ns,0.8
zblend_pair,power_mw,159.556
zblend_pair,setup_slack_ns,-0.198185
zblend_pair,synth_cells,2
zblend_pair,timed_endpoints,1384
zblend_pair,wire_length_um,3965.74
