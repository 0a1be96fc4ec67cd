name,figure,value
l4lb_rewrite,bench_cycles,16243
l4lb_rewrite,bench_heads_per_kcycle,1000
l4lb_rewrite,bench_latency_cycles,12
l4lb_rewrite,cell_area_um2,8776.69
l4lb_rewrite,core_area_um2,58944.1
l4lb_rewrite,die_area_um2,60025
l4lb_rewrite,excepted_endpoints,564
l4lb_rewrite,exceptions,12
l4lb_rewrite,hold_slack_ns,0.004345
l4lb_rewrite,max_delays_ns,10.909
l4lb_rewrite,period_ns,0.909
l4lb_rewrite,power_mw,97.79
l4lb_rewrite,setup_slack_ns,0.058332
l4lb_rewrite,synth_cells,41178
l4lb_rewrite,timed_endpoints,60699
l4lb_rewrite,wire_length_um,406754
