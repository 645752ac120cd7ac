name,figure,value
slb,bench_empty_cycles,256
slb,bench_fill_cycles,256
slb,bench_return_latency_cycles,5
slb,cell_area_um2,8476.02
slb,core_area_um2,35091.1
slb,die_area_um2,35928
slb,excepted_endpoints,132
slb,exceptions,12
slb,hold_slack_ns,0.003772
slb,max_delays_ns,7.5
slb,period_ns,1.25
slb,power_mw,73.9319
slb,setup_slack_ns,0.007444
slb,synth_cells,51512
slb,timed_endpoints,28152
slb,wire_length_um,728421
