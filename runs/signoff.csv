name,figure,value
cedar_emt,bench_lookups_per_us,1312
cedar_emt,cell_area_um2,11218.2
cedar_emt,core_area_um2,15793.9
cedar_emt,die_area_um2,88653.4
cedar_emt,excepted_endpoints,0
cedar_emt,exceptions,1
cedar_emt,hold_slack_ns,0.005679
cedar_emt,period_ns,0.7407
cedar_emt,power_mw,289.044
cedar_emt,setup_slack_ns,0.031851
cedar_emt,synth_cells,48109
cedar_emt,timed_endpoints,106028
cedar_emt,wire_length_um,1.63275e+06
cedar_emt_1_2,bench_lookups_per_us,1312
cedar_emt_1_2,cell_area_um2,10984.1
cedar_emt_1_2,core_area_um2,15793.9
cedar_emt_1_2,die_area_um2,88653.4
cedar_emt_1_2,excepted_endpoints,0
cedar_emt_1_2,exceptions,1
cedar_emt_1_2,hold_slack_ns,0.0086
cedar_emt_1_2,period_ns,0.7407
cedar_emt_1_2,power_mw,290.905
cedar_emt_1_2,setup_slack_ns,0.026319
cedar_emt_1_2,synth_cells,48250
cedar_emt_1_2,timed_endpoints,112368
cedar_emt_1_2,wire_length_um,1.63738e+06
cedar_emt_eco,bench_lookups_per_us,1312
cedar_emt_eco,cell_area_um2,11248.1
cedar_emt_eco,core_area_um2,15793.9
cedar_emt_eco,die_area_um2,88653.4
cedar_emt_eco,excepted_endpoints,0
cedar_emt_eco,exceptions,1
cedar_emt_eco,hold_slack_ns,0.005681
cedar_emt_eco,period_ns,0.7407
cedar_emt_eco,power_mw,289.142
cedar_emt_eco,setup_slack_ns,0.021552
cedar_emt_eco,synth_cells,48250
cedar_emt_eco,timed_endpoints,106188
cedar_emt_eco,wire_length_um,1.63521e+06
cedar_emt_1_3,bench_lookups_per_us,1312
cedar_emt_1_3,cell_area_um2,10957.1
cedar_emt_1_3,core_area_um2,15793.9
cedar_emt_1_3,die_area_um2,88653.4
cedar_emt_1_3,excepted_endpoints,0
cedar_emt_1_3,exceptions,1
cedar_emt_1_3,hold_slack_ns,0.006703
cedar_emt_1_3,period_ns,0.7407
cedar_emt_1_3,power_mw,290.985
cedar_emt_1_3,setup_slack_ns,0.023789
cedar_emt_1_3,synth_cells,48250
cedar_emt_1_3,timed_endpoints,112368
cedar_emt_1_3,wire_length_um,1.64205e+06
cedar_emt_1_4,bench_lookups_per_us,1458
cedar_emt_1_4,cell_area_um2,11362.3
cedar_emt_1_4,core_area_um2,15793.9
cedar_emt_1_4,die_area_um2,88653.4
cedar_emt_1_4,excepted_endpoints,0
cedar_emt_1_4,exceptions,1
cedar_emt_1_4,hold_slack_ns,0.007486
cedar_emt_1_4,period_ns,0.6666
cedar_emt_1_4,power_mw,324.79
cedar_emt_1_4,setup_slack_ns,0.025679
cedar_emt_1_4,synth_cells,48275
cedar_emt_1_4,timed_endpoints,112161
cedar_emt_1_4,wire_length_um,1.63331e+06
