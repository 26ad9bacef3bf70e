name,figure,value
rpa_port,bench_cycles,11684
rpa_port,bench_rx_accept_permille,1000
rpa_port,cell_area_um2,4964.4
rpa_port,core_area_um2,8920.04
rpa_port,die_area_um2,9332.72
rpa_port,excepted_endpoints,666
rpa_port,exceptions,20
rpa_port,hold_slack_ns,0.008388
rpa_port,max_delays_ns,6.5
rpa_port,period_ns,1
rpa_port,power_mw,7.69658
rpa_port,setup_slack_ns,0.091428
rpa_port,synth_cells,20618
rpa_port,timed_endpoints,44424
rpa_port,wire_length_um,199811
rpa_top,bench_cycles,11684
rpa_top,bench_rx_accept_permille,1000
rpa_top,cell_area_um2,5536.2
rpa_top,core_area_um2,95812.3
rpa_top,die_area_um2,97251.9
rpa_top,excepted_endpoints,536
rpa_top,exceptions,25
rpa_top,hold_slack_ns,0.010413
rpa_top,max_delays_ns,7.5
rpa_top,period_ns,1
rpa_top,power_mw,58.6855
rpa_top,setup_slack_ns,0.102697
rpa_top,synth_cells,25572
rpa_top,timed_endpoints,50618
rpa_top,wire_length_um,705946
rpa_top_r02,bench_cycles,11682
rpa_top_r02,bench_rx_accept_permille,1000
rpa_top_r02,cell_area_um2,5668.62
rpa_top_r02,core_area_um2,95812.3
rpa_top_r02,die_area_um2,97251.9
rpa_top_r02,excepted_endpoints,528
rpa_top_r02,exceptions,25
rpa_top_r02,hold_slack_ns,0.006147
rpa_top_r02,max_delays_ns,7.5
rpa_top_r02,period_ns,1
rpa_top_r02,power_mw,81.9467
rpa_top_r02,setup_slack_ns,0.130358
rpa_top_r02,synth_cells,25494
rpa_top_r02,timed_endpoints,50605
rpa_top_r02,wire_length_um,704593
