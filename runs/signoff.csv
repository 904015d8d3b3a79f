name,figure,value
brunnera_sb,bench_accept_cycles_per_kline,1000
brunnera_sb,bench_drain_cycles_per_kline,2000
brunnera_sb,cell_area_um2,11794.3
brunnera_sb,core_area_um2,39779.3
brunnera_sb,die_area_um2,41528.2
brunnera_sb,excepted_endpoints,8946
brunnera_sb,exceptions,15
brunnera_sb,hold_slack_ns,0.009633
brunnera_sb,max_delays_ns,1.511
brunnera_sb,period_ns,1.111
brunnera_sb,power_mw,118.824
brunnera_sb,setup_slack_ns,0.00766
brunnera_sb,synth_cells,69607
brunnera_sb,timed_endpoints,60441
brunnera_sb,wire_length_um,944673
