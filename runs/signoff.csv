name,figure,value
rpa_port,bench_cycles,11683
rpa_port,bench_rx_accept_permille,1000
rpa_port,cell_area_um2,5246.64
rpa_port,core_area_um2,8920.04
rpa_port,die_area_um2,9332.72
rpa_port,excepted_endpoints,674
rpa_port,exceptions,20
rpa_port,hold_slack_ns,0.008648
rpa_port,max_delays_ns,6.5
rpa_port,period_ns,1
rpa_port,power_mw,12.9494
rpa_port,setup_slack_ns,0.03401
rpa_port,synth_cells,25192
rpa_port,timed_endpoints,42776
rpa_port,wire_length_um,181564
