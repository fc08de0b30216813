name,figure,value
cedar_emt,bench_lookups_per_us,1312
cedar_emt,cell_area_um2,11193.5
cedar_emt,core_area_um2,16139.8
cedar_emt,die_area_um2,88999.3
cedar_emt,excepted_endpoints,0
cedar_emt,exceptions,2
cedar_emt,hold_slack_ns,0.007638
cedar_emt,period_ns,0.7407
cedar_emt,power_mw,289.261
cedar_emt,setup_slack_ns,0.024722
cedar_emt,synth_cells,48109
cedar_emt,timed_endpoints,86804
cedar_emt,wire_length_um,1.68971e+06
