name,figure,value
srr,bench_lanes,3
srr,bench_symbol_cycles,34970
srr,cell_area_um2,8074.89
srr,core_area_um2,56239.1
srr,die_area_um2,58320
srr,excepted_endpoints,216
srr,exceptions,10
srr,hold_slack_ns,0.011277
srr,max_delays_ns,0.9042
srr,period_ns,0.9042
srr,power_mw,51.8959
srr,setup_slack_ns,0.01166
srr,symbol_cycles_beyond_removal,26330
srr,synth_cells,53546
srr,timed_endpoints,26890
srr,wire_length_um,318702
