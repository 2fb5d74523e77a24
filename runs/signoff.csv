name,figure,value
scanrx,bench_latency_cycles,17
scanrx,bench_traffic_end_ns,302026
scanrx,bench_traffic_start_ns,101841
scanrx,bench_valid_cycles_per_pixel,2
scanrx,cell_area_um2,831463
scanrx,core_area_um2,2.99528e+06
scanrx,die_area_um2,3.06023e+06
scanrx,excepted_endpoints,336
scanrx,exceptions,15
scanrx,hold_slack_ns,0.059164
scanrx,max_delays_ns,8
scanrx,period_ns,8.695
scanrx,power_mw,38.1575
scanrx,setup_slack_ns,0.112676
scanrx,synth_cells,45327
scanrx,timed_endpoints,24290
scanrx,wire_length_um,2.60824e+06
