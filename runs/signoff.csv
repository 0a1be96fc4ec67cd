name,figure,value
l4lb_rewrite,bench_cycles,16243
l4lb_rewrite,bench_heads_per_kcycle,1000
l4lb_rewrite,bench_latency_cycles,12
l4lb_rewrite,cell_area_um2,9254.48
l4lb_rewrite,core_area_um2,58944.1
l4lb_rewrite,die_area_um2,60025
l4lb_rewrite,excepted_endpoints,564
l4lb_rewrite,exceptions,12
l4lb_rewrite,hold_slack_ns,0.008473
l4lb_rewrite,max_delays_ns,10.909
l4lb_rewrite,period_ns,0.909
l4lb_rewrite,power_mw,99.2275
l4lb_rewrite,setup_slack_ns,0.04085
l4lb_rewrite,synth_cells,42351
l4lb_rewrite,timed_endpoints,60699
l4lb_rewrite,wire_length_um,412478
l4lb_rewrite_1_1,bench_cycles,16243
l4lb_rewrite_1_1,bench_heads_per_kcycle,1000
l4lb_rewrite_1_1,bench_latency_cycles,12
l4lb_rewrite_1_1,cell_area_um2,9028.55
l4lb_rewrite_1_1,core_area_um2,58944.1
l4lb_rewrite_1_1,die_area_um2,60025
l4lb_rewrite_1_1,excepted_endpoints,564
l4lb_rewrite_1_1,exceptions,12
l4lb_rewrite_1_1,hold_slack_ns,0.005082
l4lb_rewrite_1_1,max_delays_ns,10.909
l4lb_rewrite_1_1,period_ns,0.909
l4lb_rewrite_1_1,power_mw,99.2334
l4lb_rewrite_1_1,setup_slack_ns,0.039407
l4lb_rewrite_1_1,synth_cells,41606
l4lb_rewrite_1_1,timed_endpoints,60699
l4lb_rewrite_1_1,wire_length_um,417847
l4lb_rewrite_2_0,bench_cycles,16243
l4lb_rewrite_2_0,bench_heads_per_kcycle,1000
l4lb_rewrite_2_0,bench_latency_cycles,12
l4lb_rewrite_2_0,cell_area_um2,8756.33
l4lb_rewrite_2_0,core_area_um2,58944.1
l4lb_rewrite_2_0,die_area_um2,60025
l4lb_rewrite_2_0,excepted_endpoints,566
l4lb_rewrite_2_0,exceptions,12
l4lb_rewrite_2_0,hold_slack_ns,0.009139
l4lb_rewrite_2_0,max_delays_ns,10.909
l4lb_rewrite_2_0,period_ns,0.909
l4lb_rewrite_2_0,power_mw,96.5852
l4lb_rewrite_2_0,setup_slack_ns,0.078046
l4lb_rewrite_2_0,synth_cells,40398
l4lb_rewrite_2_0,timed_endpoints,60804
l4lb_rewrite_2_0,wire_length_um,442825
l4lb_rewrite_2_1,bench_cycles,16243
l4lb_rewrite_2_1,bench_heads_per_kcycle,1000
l4lb_rewrite_2_1,bench_latency_cycles,12
l4lb_rewrite_2_1,cell_area_um2,8777.15
l4lb_rewrite_2_1,core_area_um2,58944.1
l4lb_rewrite_2_1,die_area_um2,60025
l4lb_rewrite_2_1,excepted_endpoints,566
l4lb_rewrite_2_1,exceptions,12
l4lb_rewrite_2_1,hold_slack_ns,0.009139
l4lb_rewrite_2_1,max_delays_ns,10.909
l4lb_rewrite_2_1,period_ns,0.909
l4lb_rewrite_2_1,power_mw,96.9876
l4lb_rewrite_2_1,setup_slack_ns,0.04423
l4lb_rewrite_2_1,synth_cells,41311
l4lb_rewrite_2_1,timed_endpoints,60824
l4lb_rewrite_2_1,wire_length_um,449001
l4lb_rewrite_3_0,bench_cycles,17601
l4lb_rewrite_3_0,bench_heads_per_kcycle,1000
l4lb_rewrite_3_0,bench_latency_cycles,12
l4lb_rewrite_3_0,cell_area_um2,8818.04
l4lb_rewrite_3_0,core_area_um2,58944.1
l4lb_rewrite_3_0,die_area_um2,60025
l4lb_rewrite_3_0,excepted_endpoints,568
l4lb_rewrite_3_0,exceptions,12
l4lb_rewrite_3_0,hold_slack_ns,0.009492
l4lb_rewrite_3_0,max_delays_ns,10.833
l4lb_rewrite_3_0,period_ns,0.833
l4lb_rewrite_3_0,power_mw,103.742
l4lb_rewrite_3_0,setup_slack_ns,0.056005
l4lb_rewrite_3_0,synth_cells,40629
l4lb_rewrite_3_0,timed_endpoints,60827
l4lb_rewrite_3_0,wire_length_um,445311
l4lb_rewrite_3_1,bench_cycles,17601
l4lb_rewrite_3_1,bench_heads_per_kcycle,1000
l4lb_rewrite_3_1,bench_latency_cycles,12
l4lb_rewrite_3_1,cell_area_um2,8818.04
l4lb_rewrite_3_1,core_area_um2,58944.1
l4lb_rewrite_3_1,die_area_um2,60025
l4lb_rewrite_3_1,excepted_endpoints,568
l4lb_rewrite_3_1,exceptions,12
l4lb_rewrite_3_1,hold_slack_ns,0.009492
l4lb_rewrite_3_1,max_delays_ns,10.833
l4lb_rewrite_3_1,period_ns,0.833
l4lb_rewrite_3_1,power_mw,103.739
l4lb_rewrite_3_1,setup_slack_ns,0.056005
l4lb_rewrite_3_1,synth_cells,40630
l4lb_rewrite_3_1,timed_endpoints,60823
l4lb_rewrite_3_1,wire_length_um,445331
l4lb_rewrite_3_2,bench_cycles,14790
l4lb_rewrite_3_2,bench_heads_per_kcycle,1000
l4lb_rewrite_3_2,bench_latency_cycles,12
l4lb_rewrite_3_2,cell_area_um2,8874.8
l4lb_rewrite_3_2,core_area_um2,58944.1
l4lb_rewrite_3_2,die_area_um2,60025
l4lb_rewrite_3_2,excepted_endpoints,564
l4lb_rewrite_3_2,exceptions,12
l4lb_rewrite_3_2,hold_slack_ns,0.009187
l4lb_rewrite_3_2,max_delays_ns,10.833
l4lb_rewrite_3_2,period_ns,0.833
l4lb_rewrite_3_2,power_mw,104.502
l4lb_rewrite_3_2,setup_slack_ns,0.050522
l4lb_rewrite_3_2,synth_cells,40731
l4lb_rewrite_3_2,timed_endpoints,60867
l4lb_rewrite_3_2,wire_length_um,472236
l4lb_rewrite_4_0,bench_cycles,17601
l4lb_rewrite_4_0,bench_heads_per_kcycle,1000
l4lb_rewrite_4_0,bench_latency_cycles,12
l4lb_rewrite_4_0,cell_area_um2,8782.92
l4lb_rewrite_4_0,core_area_um2,44060.5
l4lb_rewrite_4_0,die_area_um2,45018.8
l4lb_rewrite_4_0,excepted_endpoints,564
l4lb_rewrite_4_0,exceptions,12
l4lb_rewrite_4_0,hold_slack_ns,0.009016
l4lb_rewrite_4_0,max_delays_ns,10.833
l4lb_rewrite_4_0,period_ns,0.833
l4lb_rewrite_4_0,power_mw,103.356
l4lb_rewrite_4_0,setup_slack_ns,0.043416
l4lb_rewrite_4_0,synth_cells,40630
l4lb_rewrite_4_0,timed_endpoints,60821
l4lb_rewrite_4_0,wire_length_um,436971
l4lb_rewrite_4_1,bench_cycles,14790
l4lb_rewrite_4_1,bench_heads_per_kcycle,1000
l4lb_rewrite_4_1,bench_latency_cycles,12
l4lb_rewrite_4_1,cell_area_um2,8791.99
l4lb_rewrite_4_1,core_area_um2,44060.5
l4lb_rewrite_4_1,die_area_um2,45018.8
l4lb_rewrite_4_1,excepted_endpoints,564
l4lb_rewrite_4_1,exceptions,12
l4lb_rewrite_4_1,hold_slack_ns,0.007726
l4lb_rewrite_4_1,max_delays_ns,10.833
l4lb_rewrite_4_1,period_ns,0.833
l4lb_rewrite_4_1,power_mw,103.604
l4lb_rewrite_4_1,setup_slack_ns,0.053918
l4lb_rewrite_4_1,synth_cells,40731
l4lb_rewrite_4_1,timed_endpoints,60861
l4lb_rewrite_4_1,wire_length_um,452518
l4lb_rewrite_eco,bench_cycles,16243
l4lb_rewrite_eco,bench_heads_per_kcycle,1000
l4lb_rewrite_eco,bench_latency_cycles,12
l4lb_rewrite_eco,cell_area_um2,8999.34
l4lb_rewrite_eco,core_area_um2,58944.1
l4lb_rewrite_eco,die_area_um2,60025
l4lb_rewrite_eco,excepted_endpoints,564
l4lb_rewrite_eco,exceptions,12
l4lb_rewrite_eco,hold_slack_ns,0.004496
l4lb_rewrite_eco,max_delays_ns,10.909
l4lb_rewrite_eco,period_ns,0.909
l4lb_rewrite_eco,power_mw,99.0651
l4lb_rewrite_eco,setup_slack_ns,0.040594
l4lb_rewrite_eco,synth_cells,42351
l4lb_rewrite_eco,timed_endpoints,60699
l4lb_rewrite_eco,wire_length_um,414631
