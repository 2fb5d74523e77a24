name,figure,value
scanrx,bench_latency_cycles,17
scanrx,bench_traffic_end_ns,302026
scanrx,bench_traffic_start_ns,101841
scanrx,bench_valid_cycles_per_pixel,2
scanrx,cell_area_um2,828713
scanrx,core_area_um2,2.99528e+06
scanrx,die_area_um2,3.06023e+06
scanrx,excepted_endpoints,336
scanrx,exceptions,15
scanrx,hold_slack_ns,0.049355
scanrx,max_delays_ns,8
scanrx,period_ns,8.695
scanrx,power_mw,36.728
scanrx,setup_slack_ns,0.219843
scanrx,synth_cells,45487
scanrx,timed_endpoints,24257
scanrx,wire_length_um,2.53293e+06
