name,figure,value
bira_ra,bench_cycles_per_memory,10.828
bira_ra,bench_engines,3
bira_ra,bench_ingress_latency_max,5
bira_ra,bench_ingress_rate_pct,39.71
bira_ra,bench_memory_cycles_max,30
bira_ra,bench_peak_end_ns,2952
bira_ra,bench_peak_memories,83
bira_ra,bench_peak_start_ns,2119.5
bira_ra,cell_area_um2,9628.62
bira_ra,core_area_um2,40744.1
bira_ra,die_area_um2,41632
bira_ra,excepted_endpoints,0
bira_ra,exceptions,6
bira_ra,hold_slack_ns,0.009586
bira_ra,period_ns,1.25
bira_ra,power_mw,75.5746
bira_ra,setup_slack_ns,0.014424
bira_ra,synth_cells,64130
bira_ra,timed_endpoints,65007
bira_ra,wire_length_um,636973
hornby_bira,bench_cycles_per_memory,10.828
hornby_bira,bench_engines,3
hornby_bira,bench_ingress_latency_max,5
hornby_bira,bench_ingress_rate_pct,39.71
hornby_bira,bench_memory_cycles_max,30
hornby_bira,bench_peak_end_ns,2952
hornby_bira,bench_peak_memories,83
hornby_bira,bench_peak_start_ns,2119.5
hornby_bira,cell_area_um2,1523.54
hornby_bira,core_area_um2,49219.2
hornby_bira,die_area_um2,50202
hornby_bira,engine_cycles_per_memory,32.484
hornby_bira,excepted_endpoints,2984
hornby_bira,exceptions,54
hornby_bira,hold_slack_ns,0.010487
hornby_bira,max_delays_ns,31.25
hornby_bira,period_ns,1.25
hornby_bira,power_mw,83.1429
hornby_bira,setup_slack_ns,0.088334
hornby_bira,synth_cells,9540
hornby_bira,timed_endpoints,15797
hornby_bira,wire_length_um,79739.4
