name,figure,value
ssc_slice,bench_elements_per_cycle,1
ssc_slice,cell_area_um2,4231.83
ssc_slice,core_area_um2,8350.43
ssc_slice,die_area_um2,12397.8
ssc_slice,excepted_endpoints,0
ssc_slice,exceptions,2
ssc_slice,hold_slack_ns,0.007772
ssc_slice,period_ns,0.943
ssc_slice,power_mw,44.3079
ssc_slice,setup_slack_ns,0.134826
ssc_slice,synth_cells,21997
ssc_slice,timed_endpoints,27556
ssc_slice,wire_length_um,174166
