name,figure,value
ivanhoe_tre,bench_burst_cycles,16384
ivanhoe_tre,bench_cycles,66095
ivanhoe_tre,bench_window_cycles,16384
ivanhoe_tre,cell_area_um2,11071.9
ivanhoe_tre,core_area_um2,30051.5
ivanhoe_tre,die_area_um2,30820.8
ivanhoe_tre,excepted_endpoints,416
ivanhoe_tre,exceptions,8
ivanhoe_tre,hold_slack_ns,0.006455
ivanhoe_tre,max_delays_ns,0.709
ivanhoe_tre,period_ns,0.709
ivanhoe_tre,power_mw,125.486
ivanhoe_tre,setup_slack_ns,0.058107
ivanhoe_tre,synth_cells,56292
ivanhoe_tre,timed_endpoints,64762
ivanhoe_tre,wire_length_um,329757
