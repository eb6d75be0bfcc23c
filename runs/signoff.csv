name,figure,value
mds,bench_codeword_cycles,4737
mds,bench_lanes,64
mds,cell_area_um2,13759.4
mds,codeword_cycles_x_lanes,303168
mds,core_area_um2,60970.1
mds,die_area_um2,63183.4
mds,excepted_endpoints,38778
mds,exceptions,23
mds,hold_slack_ns,0.011824
mds,max_delays_ns,4.8333
mds,period_ns,0.8333
mds,power_mw,112.599
mds,setup_slack_ns,0.046305
mds,spare_area_pct,1.78281
mds,spare_groups,114
mds,synth_cells,72577
mds,timed_endpoints,81498
mds,wire_length_um,920771
mds-eco,bench_codeword_cycles,4737
mds-eco,bench_lanes,64
mds-eco,cell_area_um2,13011.1
mds-eco,codeword_cycles_x_lanes,303168
mds-eco,core_area_um2,60970.1
mds-eco,die_area_um2,63183.4
mds-eco,excepted_endpoints,37384
mds-eco,exceptions,23
mds-eco,hold_slack_ns,0.011358
mds-eco,max_delays_ns,4.8333
mds-eco,period_ns,0.8333
mds-eco,power_mw,111.979
mds-eco,setup_slack_ns,0.050641
mds-eco,synth_cells,69592
mds-eco,timed_endpoints,78606
mds-eco,wire_length_um,896236
mds-fast,bench_codeword_cycles,4738
mds-fast,bench_lanes,64
mds-fast,cell_area_um2,13836.4
mds-fast,codeword_cycles_x_lanes,303232
mds-fast,core_area_um2,60970.1
mds-fast,die_area_um2,63183.4
mds-fast,excepted_endpoints,38798
mds-fast,exceptions,23
mds-fast,hold_slack_ns,0.012513
mds-fast,max_delays_ns,4.75
mds-fast,period_ns,0.75
mds-fast,power_mw,123.213
mds-fast,setup_slack_ns,0.026118
mds-fast,spare_area_pct,1.80437
mds-fast,spare_groups,116
mds-fast,synth_cells,72611
mds-fast,timed_endpoints,81518
mds-fast,wire_length_um,951077
mds-fast-metal,bench_codeword_cycles,4738
mds-fast-metal,bench_lanes,64
mds-fast-metal,cell_area_um2,13221.7
mds-fast-metal,codeword_cycles_x_lanes,303232
mds-fast-metal,core_area_um2,60970.1
mds-fast-metal,die_area_um2,63183.4
mds-fast-metal,excepted_endpoints,37246
mds-fast-metal,exceptions,23
mds-fast-metal,hold_slack_ns,0.011079
mds-fast-metal,max_delays_ns,4.75
mds-fast-metal,period_ns,0.75
mds-fast-metal,power_mw,122.649
mds-fast-metal,setup_slack_ns,0.030335
mds-fast-metal,synth_cells,69660
mds-fast-metal,timed_endpoints,78472
mds-fast-metal,wire_length_um,899838
mds-fast-spare,bench_codeword_cycles,4738
mds-fast-spare,bench_lanes,64
mds-fast-spare,cell_area_um2,13221.7
mds-fast-spare,codeword_cycles_x_lanes,303232
mds-fast-spare,core_area_um2,60970.1
mds-fast-spare,die_area_um2,63183.4
mds-fast-spare,excepted_endpoints,37246
mds-fast-spare,exceptions,23
mds-fast-spare,hold_slack_ns,0.011079
mds-fast-spare,max_delays_ns,4.75
mds-fast-spare,period_ns,0.75
mds-fast-spare,power_mw,122.646
mds-fast-spare,setup_slack_ns,0.030469
mds-fast-spare,spare_area_um2,257.969
mds-fast-spare,synth_cells,69592
mds-fast-spare,timed_endpoints,78468
mds-fast-spare,wire_length_um,897907
mds-metal,bench_codeword_cycles,4737
mds-metal,bench_lanes,64
mds-metal,cell_area_um2,13254.3
mds-metal,codeword_cycles_x_lanes,303168
mds-metal,core_area_um2,60970.1
mds-metal,die_area_um2,63183.4
mds-metal,excepted_endpoints,37384
mds-metal,exceptions,23
mds-metal,hold_slack_ns,0.011354
mds-metal,max_delays_ns,4.8333
mds-metal,period_ns,0.8333
mds-metal,power_mw,111.99
mds-metal,setup_slack_ns,0.050656
mds-metal,synth_cells,69660
mds-metal,timed_endpoints,78610
mds-metal,wire_length_um,899554
mds-spare,bench_codeword_cycles,4737
mds-spare,bench_lanes,64
mds-spare,cell_area_um2,13254.3
mds-spare,codeword_cycles_x_lanes,303168
mds-spare,core_area_um2,60970.1
mds-spare,die_area_um2,63183.4
mds-spare,excepted_endpoints,37384
mds-spare,exceptions,23
mds-spare,hold_slack_ns,0.011354
mds-spare,max_delays_ns,4.8333
mds-spare,period_ns,0.8333
mds-spare,power_mw,111.984
mds-spare,setup_slack_ns,0.050687
mds-spare,spare_area_um2,243.125
mds-spare,synth_cells,69592
mds-spare,timed_endpoints,78606
mds-spare,wire_length_um,897459
