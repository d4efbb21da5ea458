name,figure,value
mbf_partition,bench_cycles,6889
mbf_partition,bench_cycles_per_output,5
mbf_partition,cell_area_um2,969044
mbf_partition,core_area_um2,1.74353e+06
mbf_partition,die_area_um2,1.7765e+06
mbf_partition,excepted_endpoints,8
mbf_partition,exceptions,5
mbf_partition,hold_slack_ns,0.082873
mbf_partition,max_delays_ns,7.5
mbf_partition,period_ns,7.5
mbf_partition,power_mw,119.596
mbf_partition,setup_slack_ns,0.234271
mbf_partition,synth_cells,49936
mbf_partition,timed_endpoints,32880
mbf_partition,wire_length_um,3.28764e+06
mbf_top,bench_cycles,6931
mbf_top,bench_cycles_per_output,5
mbf_top,cell_area_um2,246499
mbf_top,core_area_um2,8.64897e+06
mbf_top,die_area_um2,8.74786e+06
mbf_top,excepted_endpoints,12
mbf_top,exceptions,7
mbf_top,hold_slack_ns,0.082489
mbf_top,max_delays_ns,7.5
mbf_top,period_ns,7.5
mbf_top,power_mw,500.935
mbf_top,setup_slack_ns,0.08259
mbf_top,synth_cells,8271
mbf_top,timed_endpoints,12136
mbf_top,wire_length_um,1.37761e+06
mbf_top-eco1,bench_cycles,6931
mbf_top-eco1,bench_cycles_per_output,5
mbf_top-eco1,cell_area_um2,246426
mbf_top-eco1,core_area_um2,8.64897e+06
mbf_top-eco1,die_area_um2,8.74786e+06
mbf_top-eco1,excepted_endpoints,16
mbf_top-eco1,exceptions,7
mbf_top-eco1,hold_slack_ns,0.058789
mbf_top-eco1,max_delays_ns,7.5
mbf_top-eco1,period_ns,7.5
mbf_top-eco1,power_mw,505.345
mbf_top-eco1,setup_slack_ns,0.255479
mbf_top-eco1,synth_cells,8266
mbf_top-eco1,timed_endpoints,12173
mbf_top-eco1,wire_length_um,1.40666e+06
