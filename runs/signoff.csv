name,figure,value
cube_link,bench_request_flits_per_cycle,2
cube_link,bench_response_flits_per_cycle,2
cube_link,bench_response_latency_cycles,4
cube_link,bench_token_return_cycles,3
cube_link,cell_area_um2,3989.2
cube_link,core_area_um2,6550.5
cube_link,die_area_um2,6928.42
cube_link,excepted_endpoints,1028
cube_link,exceptions,15
cube_link,hold_slack_ns,-0.01365
cube_link,max_delays_ns,10.9374
cube_link,multicycles,-1
cube_link,period_ns,0.9375
cube_link,power_mw,8.36002
cube_link,setup_slack_ns,-0.002348
cube_link,synth_cells,20141
cube_link,timed_endpoints,24553
cube_link,wire_length_um,169035
cube_router,bench_request_flits_per_cycle,2
cube_router,bench_response_flits_per_cycle,2
cube_router,bench_response_latency_cycles,4
cube_router,bench_token_return_cycles,3
cube_router,cell_area_um2,5265.89
cube_router,core_area_um2,78499
cube_router,die_area_um2,81334.8
cube_router,excepted_endpoints,818
cube_router,exceptions,18
cube_router,hold_slack_ns,-0.089633
cube_router,max_delays_ns,11.8749
cube_router,multicycles,-1
cube_router,period_ns,0.9375
cube_router,power_mw,79.2252
cube_router,setup_slack_ns,-0.075497
cube_router,synth_cells,25516
cube_router,timed_endpoints,26528
cube_router,wire_length_um,548311
