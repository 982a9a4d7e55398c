name,figure,value
drb_subch,bench_cycles_per_line,2
drb_subch,cell_area_um2,2602.46
drb_subch,core_area_um2,3968.82
drb_subch,die_area_um2,4263.34
drb_subch,excepted_endpoints,742
drb_subch,exceptions,22
drb_subch,hold_slack_ns,0.008542
drb_subch,max_delays_ns,0.7
drb_subch,period_ns,0.9434
drb_subch,power_mw,4.62762
drb_subch,setup_slack_ns,0.07169
drb_subch,synth_cells,10931
drb_subch,timed_endpoints,19358
drb_subch,wire_length_um,81614.8
drb_subch-spare,bench_cycles_per_line,2
drb_subch-spare,cell_area_um2,2651.88
drb_subch-spare,core_area_um2,3968.82
drb_subch-spare,die_area_um2,4263.34
drb_subch-spare,excepted_endpoints,742
drb_subch-spare,exceptions,22
drb_subch-spare,hold_slack_ns,0.008503
drb_subch-spare,max_delays_ns,0.7
drb_subch-spare,period_ns,0.9434
drb_subch-spare,power_mw,4.61011
drb_subch-spare,setup_slack_ns,0.07193
drb_subch-spare,synth_cells,10931
drb_subch-spare,timed_endpoints,19358
drb_subch-spare,wire_length_um,82078.4
drb_top,bench_cycles_per_line,2
drb_top,cell_area_um2,6161.51
drb_top,core_area_um2,98998.2
drb_top,die_area_um2,99974.5
drb_top,excepted_endpoints,332
drb_top,exceptions,26
drb_top,hold_slack_ns,0.009571
drb_top,max_delays_ns,0.7
drb_top,period_ns,0.9434
drb_top,power_mw,166.913
drb_top,setup_slack_ns,0.043613
drb_top,synth_cells,30806
drb_top,timed_endpoints,44839
drb_top,wire_length_um,686699
drb_top-eco,bench_cycles_per_line,2
drb_top-eco,cell_area_um2,6252.53
drb_top-eco,core_area_um2,98998.2
drb_top-eco,die_area_um2,99974.5
drb_top-eco,excepted_endpoints,332
drb_top-eco,exceptions,26
drb_top-eco,hold_slack_ns,0.007774
drb_top-eco,max_delays_ns,0.7
drb_top-eco,period_ns,0.9434
drb_top-eco,power_mw,167.146
drb_top-eco,setup_slack_ns,0.045957
drb_top-eco,synth_cells,31228
drb_top-eco,timed_endpoints,45367
drb_top-eco,wire_length_um,708473
drb_top-spare,bench_cycles_per_line,2
drb_top-spare,cell_area_um2,6524.83
drb_top-spare,core_area_um2,98998.2
drb_top-spare,die_area_um2,99974.5
drb_top-spare,excepted_endpoints,334
drb_top-spare,exceptions,26
drb_top-spare,hold_slack_ns,0.010919
drb_top-spare,max_delays_ns,0.7
drb_top-spare,period_ns,0.9434
drb_top-spare,power_mw,167.712
drb_top-spare,setup_slack_ns,0.038958
drb_top-spare,synth_cells,31398
drb_top-spare,timed_endpoints,45387
drb_top-spare,wire_length_um,711699
