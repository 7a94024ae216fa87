name,figure,value
rxeq-base,bench_mac_units,3
rxeq-base,bench_resend_cycles,4
rxeq-base,bench_symbol_cycles,7
rxeq-base,cell_area_um2,1.76725e+06
rxeq-base,core_area_um2,3.72882e+06
rxeq-base,die_area_um2,3.93731e+06
rxeq-base,excepted_endpoints,18240
rxeq-base,exceptions,18
rxeq-base,hold_slack_ns,0.030459
rxeq-base,max_delays_ns,18.18
rxeq-base,period_ns,7.272
rxeq-base,power_mw,139.873
rxeq-base,setup_slack_ns,0.081084
rxeq-base,symbol_cycles_over_plan,0
rxeq-base,symbol_rate_mbaud,19.6429
rxeq-base,synth_cells,203522
rxeq-base,timed_endpoints,63132
rxeq-base,wire_length_um,5.57629e+06
rxeq-respin,bench_mac_units,3
rxeq-respin,bench_resend_cycles,4
rxeq-respin,bench_symbol_cycles,7
rxeq-respin,cell_area_um2,1.76725e+06
rxeq-respin,core_area_um2,3.72882e+06
rxeq-respin,die_area_um2,3.93731e+06
rxeq-respin,excepted_endpoints,18244
rxeq-respin,exceptions,18
rxeq-respin,hold_slack_ns,0.030512
rxeq-respin,max_delays_ns,18.18
rxeq-respin,period_ns,7.272
rxeq-respin,power_mw,139.803
rxeq-respin,setup_slack_ns,0.081084
rxeq-respin,symbol_cycles_over_plan,0
rxeq-respin,symbol_rate_mbaud,19.6429
rxeq-respin,synth_cells,202521
rxeq-respin,timed_endpoints,63140
rxeq-respin,wire_length_um,5.58238e+06
