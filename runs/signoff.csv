name,figure,value
jrx_chip,bench_hop_cycles,19693
jrx_chip,bench_power_from_ns,7.17924e+06
jrx_chip,bench_power_to_ns,7.19661e+06
jrx_chip,cell_area_um2,1.01485e+06
jrx_chip,core_area_um2,4.01385e+06
jrx_chip,die_area_um2,7.32244e+06
jrx_chip,excepted_endpoints,968
jrx_chip,exceptions,38
jrx_chip,hold_slack_ns,-0.956296
jrx_chip,max_delays_ns,28
jrx_chip,period_ns,8.477
jrx_chip,power_mw,74.1697
jrx_chip,setup_slack_ns,-1.66996
jrx_chip,synth_cells,96153
jrx_chip,timed_endpoints,49557
jrx_chip,wire_length_um,5.62565e+06
