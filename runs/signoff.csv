name,figure,value
tbd_integrator-func,bench_lanes,4
tbd_integrator-func,bench_latency_cycles,11
tbd_integrator-func,bench_spoke_cycles,1047
tbd_integrator-func,bench_window_end_ns,285407
tbd_integrator-func,bench_window_start_ns,67111.4
tbd_integrator-func,cell_area_um2,870803
tbd_integrator-func,core_area_um2,5.59633e+06
tbd_integrator-func,die_area_um2,5.70144e+06
tbd_integrator-func,excepted_endpoints,26778
tbd_integrator-func,exceptions,25
tbd_integrator-func,hold_slack_ns,0.120573
tbd_integrator-func,max_delays_ns,18.695
tbd_integrator-func,period_ns,8.695
tbd_integrator-func,power_mw,100.162
tbd_integrator-func,setup_slack_ns,0.142218
tbd_integrator-func,spoke_fill_cycles,23
tbd_integrator-func,synth_cells,35717
tbd_integrator-func,timed_endpoints,58231
tbd_integrator-func,wire_length_um,5.15531e+06
