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
slb_liveness,bench_empty_cycles,256
slb_liveness,bench_fill_cycles,256
slb_liveness,bench_return_latency_cycles,5
slb_liveness,cell_area_um2,8625.25
slb_liveness,core_area_um2,35091.1
slb_liveness,die_area_um2,35928
slb_liveness,excepted_endpoints,132
slb_liveness,exceptions,11
slb_liveness,hold_slack_ns,0.001772
slb_liveness,max_delays_ns,7.5
slb_liveness,period_ns,1.25
slb_liveness,power_mw,73.9214
slb_liveness,setup_slack_ns,0.003473
slb_liveness,synth_cells,54415
slb_liveness,synth_cells_over_base,1.0565
slb_liveness,timed_endpoints,34932
slb_liveness,wire_length_um,730924
slb_sqr,bench_empty_cycles,256
slb_sqr,bench_empty_cycles_mixed,256
slb_sqr,bench_fill_cycles,256
slb_sqr,bench_return_latency_cycles,5
slb_sqr,cell_area_um2,9476.21
slb_sqr,core_area_um2,35091.1
slb_sqr,die_area_um2,35928
slb_sqr,excepted_endpoints,132
slb_sqr,exceptions,12
slb_sqr,hold_slack_ns,0.005445
slb_sqr,max_delays_ns,7.5
slb_sqr,period_ns,1.25
slb_sqr,power_mw,75.6048
slb_sqr,setup_slack_ns,0.001426
slb_sqr,synth_cells,59183
slb_sqr,synth_cells_over_base,1.14907
slb_sqr,timed_endpoints,31340
slb_sqr,wire_length_um,797156
slb_sqr_liveness,bench_empty_cycles,256
slb_sqr_liveness,bench_empty_cycles_mixed,256
slb_sqr_liveness,bench_fill_cycles,256
slb_sqr_liveness,bench_return_latency_cycles,5
slb_sqr_liveness,cell_area_um2,9794.38
slb_sqr_liveness,core_area_um2,35091.1
slb_sqr_liveness,die_area_um2,35928
slb_sqr_liveness,excepted_endpoints,132
slb_sqr_liveness,exceptions,11
slb_sqr_liveness,hold_slack_ns,0.010085
slb_sqr_liveness,max_delays_ns,7.5
slb_sqr_liveness,period_ns,1.25
slb_sqr_liveness,power_mw,75.9859
slb_sqr_liveness,setup_slack_ns,0.003124
slb_sqr_liveness,synth_cells,62109
slb_sqr_liveness,synth_cells_over_base,1.20588
slb_sqr_liveness,timed_endpoints,38883
slb_sqr_liveness,wire_length_um,844032
