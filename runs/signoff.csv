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
tse-1200,bench_cu16_cycles,1049
tse-1200,bench_cu16_latency,2034
tse-1200,bench_cu32_cycles,8217
tse-1200,bench_cu32_latency,12089
tse-1200,bench_cu8_cycles,609
tse-1200,bench_cu8_latency,740
tse-1200,bench_lanes,12
tse-1200,bench_mixed_cycles,3273.15
tse-1200,cell_area_um2,10851.4
tse-1200,core_area_um2,35925.4
tse-1200,cu16_lane_cycles,12588
tse-1200,cu16_latency_lane_cycles,23928
tse-1200,cu32_lane_cycles,98604
tse-1200,cu32_latency_lane_cycles,144588
tse-1200,die_area_um2,35925.4
tse-1200,excepted_endpoints,312
tse-1200,exceptions,10
tse-1200,hold_slack_ns,0.009864
tse-1200,max_delays_ns,0.833
tse-1200,period_ns,0.833
tse-1200,power_mw,74.5048
tse-1200,setup_slack_ns,0.020522
tse-1200,synth_cells,54706
tse-1200,timed_endpoints,64658
tse-1200,wire_length_um,481179
tse-2.0,bench_cu16_cycles,1049
tse-2.0,bench_cu16_latency,2034
tse-2.0,bench_cu32_cycles,8217
tse-2.0,bench_cu32_latency,12089
tse-2.0,bench_cu8_cycles,609
tse-2.0,bench_cu8_latency,740
tse-2.0,bench_lanes,12
tse-2.0,bench_mixed_cycles,3273.15
tse-2.0,cell_area_um2,10688.6
tse-2.0,core_area_um2,35925.4
tse-2.0,core_power_mw,14.9853
tse-2.0,cu16_lane_cycles,12588
tse-2.0,cu16_latency_lane_cycles,23928
tse-2.0,cu32_lane_cycles,98604
tse-2.0,cu32_latency_lane_cycles,144588
tse-2.0,die_area_um2,35925.4
tse-2.0,excepted_endpoints,312
tse-2.0,exceptions,10
tse-2.0,hold_slack_ns,0.006191
tse-2.0,max_delays_ns,0.889
tse-2.0,period_ns,0.889
tse-2.0,power_mw,68.2448
tse-2.0,setup_slack_ns,0.03638
tse-2.0,synth_cells,52511
tse-2.0,timed_endpoints,64820
tse-2.0,wire_length_um,499842
tse-3.0,bench_cu16_cycles,1049
tse-3.0,bench_cu16_latency,2034
tse-3.0,bench_cu32_cycles,8217
tse-3.0,bench_cu32_latency,12089
tse-3.0,bench_cu8_cycles,609
tse-3.0,bench_cu8_latency,740
tse-3.0,bench_lanes,12
tse-3.0,bench_mixed_cycles,3273.15
tse-3.0,cell_area_um2,10712.4
tse-3.0,core_area_um2,30705.6
tse-3.0,core_power_mw,15.8338
tse-3.0,cu16_lane_cycles,12588
tse-3.0,cu16_latency_lane_cycles,23928
tse-3.0,cu32_lane_cycles,98604
tse-3.0,cu32_latency_lane_cycles,144588
tse-3.0,die_area_um2,30705.6
tse-3.0,excepted_endpoints,312
tse-3.0,exceptions,10
tse-3.0,hold_slack_ns,0.006484
tse-3.0,max_delays_ns,0.889
tse-3.0,period_ns,0.889
tse-3.0,power_mw,69.0891
tse-3.0,setup_slack_ns,0.027703
tse-3.0,synth_cells,52511
tse-3.0,timed_endpoints,64820
tse-3.0,wire_length_um,512873
tse-3.1,admission_cu16_latency_lane_cycles,23928
tse-3.1,admission_cu32_latency_lane_cycles,144588
tse-3.1,bench_admission_cu16_latency,2034
tse-3.1,bench_admission_cu32_latency,12089
tse-3.1,bench_admission_cu8_latency,740
tse-3.1,bench_cu16_cycles,1049
tse-3.1,bench_cu16_latency,2034
tse-3.1,bench_cu32_cycles,8217
tse-3.1,bench_cu32_latency,12089
tse-3.1,bench_cu8_cycles,609
tse-3.1,bench_cu8_latency,740
tse-3.1,bench_lanes,12
tse-3.1,bench_mixed_cycles,3273.38
tse-3.1,cell_area_um2,10671.9
tse-3.1,core_area_um2,30705.6
tse-3.1,core_power_mw,15.3249
tse-3.1,cu16_lane_cycles,12588
tse-3.1,cu16_latency_lane_cycles,23928
tse-3.1,cu32_lane_cycles,98604
tse-3.1,cu32_latency_lane_cycles,144588
tse-3.1,die_area_um2,30705.6
tse-3.1,excepted_endpoints,312
tse-3.1,exceptions,10
tse-3.1,hold_slack_ns,0.006793
tse-3.1,max_delays_ns,0.889
tse-3.1,period_ns,0.889
tse-3.1,power_mw,68.5821
tse-3.1,setup_slack_ns,0.025895
tse-3.1,synth_cells,52536
tse-3.1,timed_endpoints,64820
tse-3.1,wire_length_um,510501
