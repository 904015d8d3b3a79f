name,figure,value
brunnera_sb,bench_accept_cycles_per_kline,1000
brunnera_sb,bench_drain_cycles_per_kline,2000
brunnera_sb,cell_area_um2,11896.1
brunnera_sb,core_area_um2,39533.9
brunnera_sb,die_area_um2,41277.5
brunnera_sb,excepted_endpoints,8982
brunnera_sb,exceptions,17
brunnera_sb,hold_slack_ns,0.003109
brunnera_sb,max_delays_ns,1.511
brunnera_sb,period_ns,1.111
brunnera_sb,power_mw,119.552
brunnera_sb,setup_slack_ns,0.009765
brunnera_sb,synth_cells,68006
brunnera_sb,timed_endpoints,60459
brunnera_sb,wire_length_um,1.01089e+06
