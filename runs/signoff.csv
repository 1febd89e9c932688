name,figure,value
ivanhoe_tre,bench_burst_cycles,16384
ivanhoe_tre,bench_cycles,66095
ivanhoe_tre,bench_window_cycles,16384
ivanhoe_tre,cell_area_um2,11012.6
ivanhoe_tre,core_area_um2,30051.5
ivanhoe_tre,die_area_um2,30820.8
ivanhoe_tre,excepted_endpoints,416
ivanhoe_tre,exceptions,8
ivanhoe_tre,hold_slack_ns,0.005508
ivanhoe_tre,max_delays_ns,0.709
ivanhoe_tre,period_ns,0.709
ivanhoe_tre,power_mw,125.427
ivanhoe_tre,setup_slack_ns,0.036755
ivanhoe_tre,synth_cells,56571
ivanhoe_tre,timed_endpoints,64734
ivanhoe_tre,wire_length_um,326869
ivanhoe_tre_compact,bench_burst_cycles,16384
ivanhoe_tre_compact,bench_cycles,66095
ivanhoe_tre_compact,bench_window_cycles,16384
ivanhoe_tre_compact,cell_area_um2,11347.7
ivanhoe_tre_compact,cell_power_mw,43.2275
ivanhoe_tre_compact,core_area_um2,25464.1
ivanhoe_tre_compact,die_area_um2,26172.8
ivanhoe_tre_compact,excepted_endpoints,416
ivanhoe_tre_compact,exceptions,8
ivanhoe_tre_compact,hold_slack_ns,0.007089
ivanhoe_tre_compact,max_delays_ns,0.709
ivanhoe_tre_compact,period_ns,0.709
ivanhoe_tre_compact,power_mw,75.9588
ivanhoe_tre_compact,setup_slack_ns,0.057268
ivanhoe_tre_compact,synth_cells,57413
ivanhoe_tre_compact,timed_endpoints,65104
ivanhoe_tre_compact,wire_length_um,339477
ivanhoe_tre_eco1,bench_burst_cycles,16384
ivanhoe_tre_eco1,bench_cycles,66095
ivanhoe_tre_eco1,bench_window_cycles,16384
ivanhoe_tre_eco1,cell_area_um2,11014.4
ivanhoe_tre_eco1,core_area_um2,30051.5
ivanhoe_tre_eco1,die_area_um2,30820.8
ivanhoe_tre_eco1,excepted_endpoints,416
ivanhoe_tre_eco1,exceptions,8
ivanhoe_tre_eco1,hold_slack_ns,0.005508
ivanhoe_tre_eco1,max_delays_ns,0.709
ivanhoe_tre_eco1,period_ns,0.709
ivanhoe_tre_eco1,power_mw,125.428
ivanhoe_tre_eco1,setup_slack_ns,0.035592
ivanhoe_tre_eco1,synth_cells,56401
ivanhoe_tre_eco1,timed_endpoints,64734
ivanhoe_tre_eco1,wire_length_um,327074
ivanhoe_tre_fast,bench_burst_cycles,16384
ivanhoe_tre_fast,bench_cycles,66091
ivanhoe_tre_fast,bench_window_cycles,16384
ivanhoe_tre_fast,cell_area_um2,11419
ivanhoe_tre_fast,core_area_um2,30051.5
ivanhoe_tre_fast,die_area_um2,30820.8
ivanhoe_tre_fast,excepted_endpoints,406
ivanhoe_tre_fast,exceptions,8
ivanhoe_tre_fast,hold_slack_ns,0.004984
ivanhoe_tre_fast,max_delays_ns,0.651
ivanhoe_tre_fast,period_ns,0.651
ivanhoe_tre_fast,power_mw,138.355
ivanhoe_tre_fast,setup_slack_ns,0.031127
ivanhoe_tre_fast,synth_cells,58818
ivanhoe_tre_fast,timed_endpoints,64775
ivanhoe_tre_fast,wire_length_um,335328
ivanhoe_tre_lp,bench_burst_cycles,16384
ivanhoe_tre_lp,bench_cycles,66095
ivanhoe_tre_lp,bench_window_cycles,16384
ivanhoe_tre_lp,cell_area_um2,11214.9
ivanhoe_tre_lp,cell_power_mw,42.6085
ivanhoe_tre_lp,core_area_um2,30051.5
ivanhoe_tre_lp,die_area_um2,30820.8
ivanhoe_tre_lp,excepted_endpoints,416
ivanhoe_tre_lp,exceptions,8
ivanhoe_tre_lp,hold_slack_ns,0.003275
ivanhoe_tre_lp,max_delays_ns,0.709
ivanhoe_tre_lp,period_ns,0.709
ivanhoe_tre_lp,power_mw,75.2928
ivanhoe_tre_lp,setup_slack_ns,0.049655
ivanhoe_tre_lp,synth_cells,56601
ivanhoe_tre_lp,timed_endpoints,64840
ivanhoe_tre_lp,wire_length_um,336382
