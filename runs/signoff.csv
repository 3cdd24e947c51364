name,figure,value
jrx_chip,bench_hop_cycles,19695
jrx_chip,bench_power_from_ns,7.17928e+06
jrx_chip,bench_power_to_ns,7.19665e+06
jrx_chip,cell_area_um2,1.28407e+06
jrx_chip,core_area_um2,4.59858e+06
jrx_chip,die_area_um2,8.10541e+06
jrx_chip,excepted_endpoints,952
jrx_chip,exceptions,38
jrx_chip,hold_slack_ns,0.041813
jrx_chip,max_delays_ns,8
jrx_chip,period_ns,8.477
jrx_chip,power_mw,72.5334
jrx_chip,setup_slack_ns,0.246301
jrx_chip,synth_cells,69066
jrx_chip,timed_endpoints,54493
jrx_chip,wire_length_um,6.57435e+06
