name,figure,value
ssc_slice,bench_elements_per_cycle,1
ssc_slice,cell_area_um2,4137.96
ssc_slice,core_area_um2,8350.43
ssc_slice,die_area_um2,12397.8
ssc_slice,excepted_endpoints,0
ssc_slice,exceptions,2
ssc_slice,hold_slack_ns,0.009304
ssc_slice,period_ns,0.943
ssc_slice,power_mw,44.4735
ssc_slice,setup_slack_ns,0.152103
ssc_slice,synth_cells,21997
ssc_slice,timed_endpoints,27556
ssc_slice,wire_length_um,176364
ssc_slice_1200,bench_elements_per_cycle,1
ssc_slice_1200,cell_area_um2,4283.22
ssc_slice_1200,core_area_um2,8350.43
ssc_slice_1200,die_area_um2,12397.8
ssc_slice_1200,excepted_endpoints,0
ssc_slice_1200,exceptions,3
ssc_slice_1200,hold_slack_ns,0.008145
ssc_slice_1200,period_ns,0.833
ssc_slice_1200,power_mw,47.5272
ssc_slice_1200,setup_slack_ns,0.070885
ssc_slice_1200,synth_cells,23871
ssc_slice_1200,timed_endpoints,27612
ssc_slice_1200,utilization_spec_pct,53.6065
ssc_slice_1200,wire_length_um,176013
ssc_slice_1200_metal_eco,bench_elements_per_cycle,1
ssc_slice_1200_metal_eco,cell_area_um2,4283.22
ssc_slice_1200_metal_eco,core_area_um2,8350.43
ssc_slice_1200_metal_eco,die_area_um2,12397.8
ssc_slice_1200_metal_eco,excepted_endpoints,0
ssc_slice_1200_metal_eco,exceptions,3
ssc_slice_1200_metal_eco,hold_slack_ns,0.008145
ssc_slice_1200_metal_eco,period_ns,0.833
ssc_slice_1200_metal_eco,power_mw,47.3458
ssc_slice_1200_metal_eco,setup_slack_ns,0.070847
ssc_slice_1200_metal_eco,synth_cells,23925
ssc_slice_1200_metal_eco,timed_endpoints,27612
ssc_slice_1200_metal_eco,utilization_spec_pct,53.6065
ssc_slice_1200_metal_eco,wire_length_um,176030
ssc_slice_eco,bench_elements_per_cycle,1
ssc_slice_eco,cell_area_um2,4190.47
ssc_slice_eco,core_area_um2,8350.43
ssc_slice_eco,die_area_um2,12397.8
ssc_slice_eco,excepted_endpoints,0
ssc_slice_eco,exceptions,2
ssc_slice_eco,hold_slack_ns,0.009783
ssc_slice_eco,period_ns,0.943
ssc_slice_eco,power_mw,44.6308
ssc_slice_eco,setup_slack_ns,0.144385
ssc_slice_eco,synth_cells,24271
ssc_slice_eco,timed_endpoints,27556
ssc_slice_eco,utilization_spec_pct,52.8284
ssc_slice_eco,wire_length_um,180740
ssc_slice_shift_eco,bench_elements_per_cycle,1
ssc_slice_shift_eco,cell_area_um2,4193.7
ssc_slice_shift_eco,core_area_um2,8350.43
ssc_slice_shift_eco,die_area_um2,12397.8
ssc_slice_shift_eco,excepted_endpoints,0
ssc_slice_shift_eco,exceptions,3
ssc_slice_shift_eco,hold_slack_ns,0.009783
ssc_slice_shift_eco,period_ns,0.943
ssc_slice_shift_eco,power_mw,44.6441
ssc_slice_shift_eco,setup_slack_ns,0.143925
ssc_slice_shift_eco,synth_cells,23924
ssc_slice_shift_eco,timed_endpoints,27556
ssc_slice_shift_eco,utilization_spec_pct,52.8555
ssc_slice_shift_eco,wire_length_um,180909
ssc_top,bench_elements_per_cycle,8
ssc_top,cell_area_um2,3952.54
ssc_top,core_area_um2,139195
ssc_top,die_area_um2,140907
ssc_top,excepted_endpoints,324
ssc_top,exceptions,8
ssc_top,hold_slack_ns,0.009729
ssc_top,max_delays_ns,0.943
ssc_top,period_ns,0.943
ssc_top,power_mw,380.361
ssc_top,setup_slack_ns,0.103989
ssc_top,synth_cells,15208
ssc_top,timed_endpoints,28666
ssc_top,wire_length_um,553607
ssc_top_1200,bench_elements_per_cycle,8
ssc_top_1200,cell_area_um2,4439.45
ssc_top_1200,core_area_um2,139195
ssc_top_1200,die_area_um2,140907
ssc_top_1200,excepted_endpoints,324
ssc_top_1200,exceptions,9
ssc_top_1200,hold_slack_ns,0.008353
ssc_top_1200,max_delays_ns,0.833
ssc_top_1200,period_ns,0.833
ssc_top_1200,power_mw,411.1
ssc_top_1200,setup_slack_ns,0.016727
ssc_top_1200,synth_cells,15268
ssc_top_1200,timed_endpoints,28706
ssc_top_1200,wire_length_um,562683
ssc_top_1200_metal_eco,bench_elements_per_cycle,8
ssc_top_1200_metal_eco,cell_area_um2,4439.45
ssc_top_1200_metal_eco,core_area_um2,139195
ssc_top_1200_metal_eco,die_area_um2,140907
ssc_top_1200_metal_eco,excepted_endpoints,328
ssc_top_1200_metal_eco,exceptions,9
ssc_top_1200_metal_eco,hold_slack_ns,0.008353
ssc_top_1200_metal_eco,max_delays_ns,0.833
ssc_top_1200_metal_eco,period_ns,0.833
ssc_top_1200_metal_eco,power_mw,409.65
ssc_top_1200_metal_eco,setup_slack_ns,0.017628
ssc_top_1200_metal_eco,synth_cells,15323
ssc_top_1200_metal_eco,timed_endpoints,28708
ssc_top_1200_metal_eco,wire_length_um,563133
ssc_top_1200_metal_settle_eco,bench_elements_per_cycle,8
ssc_top_1200_metal_settle_eco,cell_area_um2,4439.45
ssc_top_1200_metal_settle_eco,core_area_um2,139195
ssc_top_1200_metal_settle_eco,die_area_um2,140907
ssc_top_1200_metal_settle_eco,excepted_endpoints,328
ssc_top_1200_metal_settle_eco,exceptions,9
ssc_top_1200_metal_settle_eco,hold_slack_ns,0.008353
ssc_top_1200_metal_settle_eco,max_delays_ns,0.833
ssc_top_1200_metal_settle_eco,period_ns,0.833
ssc_top_1200_metal_settle_eco,power_mw,409.65
ssc_top_1200_metal_settle_eco,setup_slack_ns,0.0165
ssc_top_1200_metal_settle_eco,synth_cells,15374
ssc_top_1200_metal_settle_eco,timed_endpoints,28708
ssc_top_1200_metal_settle_eco,wire_length_um,563231
ssc_top_1200_settle_eco,bench_elements_per_cycle,8
ssc_top_1200_settle_eco,cell_area_um2,4439.45
ssc_top_1200_settle_eco,core_area_um2,139195
ssc_top_1200_settle_eco,die_area_um2,140907
ssc_top_1200_settle_eco,excepted_endpoints,324
ssc_top_1200_settle_eco,exceptions,9
ssc_top_1200_settle_eco,hold_slack_ns,0.008353
ssc_top_1200_settle_eco,max_delays_ns,0.833
ssc_top_1200_settle_eco,period_ns,0.833
ssc_top_1200_settle_eco,power_mw,411.1
ssc_top_1200_settle_eco,setup_slack_ns,0.016725
ssc_top_1200_settle_eco,synth_cells,15432
ssc_top_1200_settle_eco,timed_endpoints,28706
ssc_top_1200_settle_eco,wire_length_um,562783
ssc_top_eco,bench_elements_per_cycle,8
ssc_top_eco,cell_area_um2,4108.28
ssc_top_eco,core_area_um2,139195
ssc_top_eco,die_area_um2,140907
ssc_top_eco,excepted_endpoints,324
ssc_top_eco,exceptions,8
ssc_top_eco,hold_slack_ns,0.009542
ssc_top_eco,max_delays_ns,0.943
ssc_top_eco,period_ns,0.943
ssc_top_eco,power_mw,383.421
ssc_top_eco,setup_slack_ns,0.108908
ssc_top_eco,synth_cells,15452
ssc_top_eco,timed_endpoints,28666
ssc_top_eco,wire_length_um,555844
ssc_top_settle_eco,bench_elements_per_cycle,8
ssc_top_settle_eco,cell_area_um2,4108.37
ssc_top_settle_eco,core_area_um2,139195
ssc_top_settle_eco,die_area_um2,140907
ssc_top_settle_eco,excepted_endpoints,324
ssc_top_settle_eco,exceptions,9
ssc_top_settle_eco,hold_slack_ns,0.009542
ssc_top_settle_eco,max_delays_ns,0.943
ssc_top_settle_eco,period_ns,0.943
ssc_top_settle_eco,power_mw,383.527
ssc_top_settle_eco,setup_slack_ns,0.108866
ssc_top_settle_eco,synth_cells,15446
ssc_top_settle_eco,timed_endpoints,28666
ssc_top_settle_eco,wire_length_um,555863
ssc_top_shift_eco,bench_elements_per_cycle,8
ssc_top_shift_eco,cell_area_um2,4108.28
ssc_top_shift_eco,core_area_um2,139195
ssc_top_shift_eco,die_area_um2,140907
ssc_top_shift_eco,excepted_endpoints,324
ssc_top_shift_eco,exceptions,9
ssc_top_shift_eco,hold_slack_ns,0.009542
ssc_top_shift_eco,max_delays_ns,0.943
ssc_top_shift_eco,period_ns,0.943
ssc_top_shift_eco,power_mw,383.526
ssc_top_shift_eco,setup_slack_ns,0.108908
ssc_top_shift_eco,synth_cells,15452
ssc_top_shift_eco,timed_endpoints,28666
ssc_top_shift_eco,wire_length_um,555844
