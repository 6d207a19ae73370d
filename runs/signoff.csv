name,figure,value
bfc_slice,bench_lane_rate_tier1_miss,1
bfc_slice,bench_lane_rate_tier1_pass,0.597
bfc_slice,bench_latency_cycles,23
bfc_slice,bench_latency_spread_cycles,0
bfc_slice,cell_area_um2,17898.7
bfc_slice,core_area_um2,176550
bfc_slice,die_area_um2,365957
bfc_slice,excepted_endpoints,587
bfc_slice,exceptions,21
bfc_slice,hold_slack_ns,0.007878
bfc_slice,max_delays_ns,5.672
bfc_slice,period_ns,0.672
bfc_slice,power_mw,433.365
bfc_slice,setup_slack_ns,0.001115
bfc_slice,synth_cells,48015
bfc_slice,timed_endpoints,90180
bfc_slice,wire_length_um,6.25953e+06
bfc_tile,bench_lane_rate_tier1_miss,1
bfc_tile,bench_lane_rate_tier1_pass,0.597
bfc_tile,bench_latency_cycles,23
bfc_tile,bench_latency_spread_cycles,0
bfc_tile,cell_area_um2,6056.42
bfc_tile,core_area_um2,20143.4
bfc_tile,die_area_um2,21239.6
bfc_tile,excepted_endpoints,4
bfc_tile,exceptions,4
bfc_tile,hold_slack_ns,0.008259
bfc_tile,period_ns,0.672
bfc_tile,power_mw,51.796
bfc_tile,setup_slack_ns,0.001794
bfc_tile,synth_cells,22673
bfc_tile,timed_endpoints,40718
bfc_tile,wire_length_um,333360
