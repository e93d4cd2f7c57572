name,figure,value
stx_top,bench_hit_interval,48
stx_top,bench_lanes,2
stx_top,cell_area_um2,3.10347e+06
stx_top,core_area_um2,5.77767e+06
stx_top,die_area_um2,5.85882e+06
stx_top,excepted_endpoints,4362
stx_top,exceptions,8
stx_top,hit_interval_x_lanes,96
stx_top,hold_slack_ns,0.05927
stx_top,max_delays_ns,59.998
stx_top,period_ns,6.666
stx_top,power_mw,147.601
stx_top,setup_slack_ns,0.075581
stx_top,synth_cells,136209
stx_top,timed_endpoints,116245
stx_top,wire_length_um,1.47753e+07
stx_top_eco1,bench_hit_interval,48
stx_top_eco1,bench_lanes,2
stx_top_eco1,cell_area_um2,3.15035e+06
stx_top_eco1,core_area_um2,5.77767e+06
stx_top_eco1,die_area_um2,5.85882e+06
stx_top_eco1,excepted_endpoints,4484
stx_top_eco1,exceptions,8
stx_top_eco1,hit_interval_x_lanes,96
stx_top_eco1,hold_slack_ns,0.092025
stx_top_eco1,max_delays_ns,59.998
stx_top_eco1,period_ns,6.666
stx_top_eco1,power_mw,145.409
stx_top_eco1,setup_slack_ns,0.026398
stx_top_eco1,synth_cells,131363
stx_top_eco1,timed_endpoints,117331
stx_top_eco1,wire_length_um,1.4965e+07
