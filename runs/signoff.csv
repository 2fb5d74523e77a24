name,figure,value
scanrx,bench_latency_cycles,17
scanrx,bench_traffic_end_ns,302026
scanrx,bench_traffic_start_ns,101841
scanrx,bench_valid_cycles_per_pixel,2
scanrx,cell_area_um2,739508
scanrx,core_area_um2,2.99528e+06
scanrx,die_area_um2,3.06023e+06
scanrx,excepted_endpoints,336
scanrx,exceptions,15
scanrx,hold_slack_ns,0.054337
scanrx,max_delays_ns,8
scanrx,period_ns,8.695
scanrx,power_mw,33.176
scanrx,setup_slack_ns,0.217831
scanrx,synth_cells,45460
scanrx,timed_endpoints,23432
scanrx,wire_length_um,2.41607e+06
