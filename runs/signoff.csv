name,figure,value
rpa_port,bench_cycles,11682
rpa_port,bench_rx_accept_permille,1000
rpa_port,cell_area_um2,5385.68
rpa_port,core_area_um2,8920.04
rpa_port,die_area_um2,9332.72
rpa_port,excepted_endpoints,674
rpa_port,exceptions,20
rpa_port,hold_slack_ns,0.008852
rpa_port,max_delays_ns,6.5
rpa_port,period_ns,1
rpa_port,power_mw,13.3794
rpa_port,setup_slack_ns,0.046425
rpa_port,synth_cells,25189
rpa_port,timed_endpoints,42776
rpa_port,wire_length_um,181599
rpa_top,bench_cycles,11682
rpa_top,bench_rx_accept_permille,1000
rpa_top,cell_area_um2,5560.52
rpa_top,core_area_um2,95812.3
rpa_top,die_area_um2,97251.9
rpa_top,excepted_endpoints,528
rpa_top,exceptions,25
rpa_top,hold_slack_ns,0.010238
rpa_top,max_delays_ns,7.5
rpa_top,period_ns,1
rpa_top,power_mw,81.1886
rpa_top,setup_slack_ns,0.100436
rpa_top,synth_cells,25513
rpa_top,timed_endpoints,50605
rpa_top,wire_length_um,711535
