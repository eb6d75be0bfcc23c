name,figure,value
mds,bench_codeword_cycles,4737
mds,bench_lanes,64
mds,cell_area_um2,13001.1
mds,codeword_cycles_x_lanes,303168
mds,core_area_um2,62326.8
mds,die_area_um2,64564.4
mds,excepted_endpoints,37336
mds,exceptions,23
mds,hold_slack_ns,0.012032
mds,max_delays_ns,4.8333
mds,period_ns,0.8333
mds,power_mw,112.107
mds,setup_slack_ns,0.041264
mds,synth_cells,69383
mds,timed_endpoints,78484
mds,wire_length_um,869469
