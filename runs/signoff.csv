name,figure,value
tse,bench_cu16_cycles,1049
tse,bench_cu16_latency,2034
tse,bench_cu32_cycles,8217
tse,bench_cu32_latency,12089
tse,bench_cu8_cycles,609
tse,bench_cu8_latency,740
tse,bench_lanes,12
tse,bench_mixed_cycles,3273.15
tse,cell_area_um2,10802.8
tse,core_area_um2,35925.4
tse,cu16_lane_cycles,12588
tse,cu16_latency_lane_cycles,23928
tse,cu32_lane_cycles,98604
tse,cu32_latency_lane_cycles,144588
tse,die_area_um2,35925.4
tse,excepted_endpoints,312
tse,exceptions,10
tse,hold_slack_ns,0.005615
tse,max_delays_ns,0.889
tse,period_ns,0.889
tse,power_mw,72.4938
tse,setup_slack_ns,0.037521
tse,synth_cells,54145
tse,timed_endpoints,64662
tse,wire_length_um,473907
