name,figure,value
ifp_port,bench_cycles,21863
ifp_port,bench_frame_interval_cycles,16
ifp_port,bench_latency_spread_cycles,1
ifp_port,cell_area_um2,2303.06
ifp_port,core_area_um2,3415.45
ifp_port,die_area_um2,3529.29
ifp_port,excepted_endpoints,368
ifp_port,exceptions,9
ifp_port,hold_slack_ns,0.006207
ifp_port,max_delays_ns,1.152
ifp_port,period_ns,0.853333
ifp_port,power_mw,3.38069
ifp_port,setup_slack_ns,0.018352
ifp_port,synth_cells,9251
ifp_port,timed_endpoints,23389
ifp_port,wire_length_um,61461.2
oita_ifp,bench_cycles,21863
oita_ifp,bench_frame_interval_cycles,16
oita_ifp,bench_latency_spread_cycles,1
oita_ifp,cell_area_um2,7757.54
oita_ifp,core_area_um2,73156.6
oita_ifp,die_area_um2,73680.1
oita_ifp,excepted_endpoints,124
oita_ifp,exceptions,16
oita_ifp,hold_slack_ns,0.005466
oita_ifp,max_delays_ns,0.853333
oita_ifp,period_ns,0.853333
oita_ifp,power_mw,55.505
oita_ifp,setup_slack_ns,0.004439
oita_ifp,synth_cells,36965
oita_ifp,timed_endpoints,64938
oita_ifp,wire_length_um,616745
