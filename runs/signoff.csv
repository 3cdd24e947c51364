name,figure,value
jrx_chip,bench_hop_cycles,19694
jrx_chip,bench_power_from_ns,7.17926e+06
jrx_chip,bench_power_to_ns,7.19663e+06
jrx_chip,cell_area_um2,1.13292e+06
jrx_chip,core_area_um2,4.56186e+06
jrx_chip,die_area_um2,8.05424e+06
jrx_chip,excepted_endpoints,966
jrx_chip,exceptions,38
jrx_chip,hold_slack_ns,0.056501
jrx_chip,max_delays_ns,8
jrx_chip,period_ns,8.477
jrx_chip,power_mw,72.3257
jrx_chip,setup_slack_ns,0.23249
jrx_chip,synth_cells,59744
jrx_chip,timed_endpoints,49824
jrx_chip,wire_length_um,5.82495e+06
