name,figure,value
multiply_tile,bench_array_columns,8
multiply_tile,bench_cycles_per_batch_row,517.23
multiply_tile,cell_area_um2,4031.57
multiply_tile,core_area_um2,18731.5
multiply_tile,die_area_um2,19327.4
multiply_tile,excepted_endpoints,0
multiply_tile,exceptions,2
multiply_tile,hold_slack_ns,0.009925
multiply_tile,period_ns,0.937
multiply_tile,power_mw,60.2923
multiply_tile,setup_slack_ns,0.046186
multiply_tile,synth_cells,20716
multiply_tile,timed_endpoints,23320
multiply_tile,wire_length_um,170621
multiply_tile-eco,bench_array_columns,8
multiply_tile-eco,bench_cycles_per_batch_row,517.23
multiply_tile-eco,cell_area_um2,4033.16
multiply_tile-eco,core_area_um2,18731.5
multiply_tile-eco,die_area_um2,19327.4
multiply_tile-eco,excepted_endpoints,0
multiply_tile-eco,exceptions,2
multiply_tile-eco,hold_slack_ns,0.009605
multiply_tile-eco,period_ns,0.937
multiply_tile-eco,power_mw,60.2926
multiply_tile-eco,setup_slack_ns,0.046187
multiply_tile-eco,synth_cells,21006
multiply_tile-eco,timed_endpoints,23320
multiply_tile-eco,wire_length_um,170789
multiply_tile_1200,bench_array_columns,8
multiply_tile_1200,bench_cycles_per_batch_row,517.23
multiply_tile_1200,cell_area_um2,4138.97
multiply_tile_1200,core_area_um2,18931.5
multiply_tile_1200,die_area_um2,19530.6
multiply_tile_1200,excepted_endpoints,0
multiply_tile_1200,exceptions,2
multiply_tile_1200,hold_slack_ns,0.008783
multiply_tile_1200,period_ns,0.833
multiply_tile_1200,power_mw,68.125
multiply_tile_1200,setup_slack_ns,0.035691
multiply_tile_1200,synth_cells,21651
multiply_tile_1200,timed_endpoints,23352
multiply_tile_1200,wire_length_um,170948
multiply_tile_1200_lp,bench_array_columns,8
multiply_tile_1200_lp,bench_cycles_per_batch_row,517.23
multiply_tile_1200_lp,cell_area_um2,4113.03
multiply_tile_1200_lp,core_area_um2,18931.5
multiply_tile_1200_lp,die_area_um2,19530.6
multiply_tile_1200_lp,excepted_endpoints,0
multiply_tile_1200_lp,exceptions,2
multiply_tile_1200_lp,hold_slack_ns,0.00861
multiply_tile_1200_lp,period_ns,0.833
multiply_tile_1200_lp,power_mw,43.039
multiply_tile_1200_lp,setup_slack_ns,0.034388
multiply_tile_1200_lp,synth_cells,21228
multiply_tile_1200_lp,timed_endpoints,23398
multiply_tile_1200_lp,wire_length_um,171047
segment_engine,batch_row_cycles_ratio,1.01021
segment_engine,bench_array_columns,8
segment_engine,bench_cycles_per_batch_row,517.23
segment_engine,cell_area_um2,4824
segment_engine,core_area_um2,162881
segment_engine,die_area_um2,162881
segment_engine,excepted_endpoints,0
segment_engine,exceptions,2
segment_engine,hold_slack_ns,0.012572
segment_engine,period_ns,0.937
segment_engine,power_mw,273.559
segment_engine,setup_slack_ns,0.090087
segment_engine,synth_cells,17959
segment_engine,timed_endpoints,33214
segment_engine,wire_length_um,331336
segment_engine-eco,batch_row_cycles_ratio,1.01021
segment_engine-eco,bench_array_columns,8
segment_engine-eco,bench_cycles_per_batch_row,517.23
segment_engine-eco,cell_area_um2,4824
segment_engine-eco,core_area_um2,162881
segment_engine-eco,die_area_um2,162881
segment_engine-eco,excepted_endpoints,0
segment_engine-eco,exceptions,2
segment_engine-eco,hold_slack_ns,0.012572
segment_engine-eco,period_ns,0.937
segment_engine-eco,power_mw,273.561
segment_engine-eco,setup_slack_ns,0.090087
segment_engine-eco,synth_cells,17959
segment_engine-eco,timed_endpoints,33214
segment_engine-eco,wire_length_um,331336
segment_engine_1200,batch_row_cycles_ratio,1.01021
segment_engine_1200,bench_array_columns,8
segment_engine_1200,bench_cycles_per_batch_row,517.23
segment_engine_1200,cell_area_um2,4940.37
segment_engine_1200,core_area_um2,164344
segment_engine_1200,die_area_um2,164344
segment_engine_1200,excepted_endpoints,0
segment_engine_1200,exceptions,2
segment_engine_1200,hold_slack_ns,0.010867
segment_engine_1200,period_ns,0.833
segment_engine_1200,power_mw,308.843
segment_engine_1200,setup_slack_ns,0.055155
segment_engine_1200,synth_cells,18650
segment_engine_1200,timed_endpoints,33242
segment_engine_1200,wire_length_um,347925
segment_engine_1200-eco,batch_row_cycles_ratio,1.01021
segment_engine_1200-eco,bench_array_columns,8
segment_engine_1200-eco,bench_cycles_per_batch_row,517.23
segment_engine_1200-eco,cell_area_um2,4940.37
segment_engine_1200-eco,core_area_um2,164344
segment_engine_1200-eco,die_area_um2,164344
segment_engine_1200-eco,excepted_endpoints,0
segment_engine_1200-eco,exceptions,2
segment_engine_1200-eco,hold_slack_ns,0.010867
segment_engine_1200-eco,period_ns,0.833
segment_engine_1200-eco,power_mw,308.844
segment_engine_1200-eco,setup_slack_ns,0.024809
segment_engine_1200-eco,synth_cells,17995
segment_engine_1200-eco,timed_endpoints,33250
segment_engine_1200-eco,wire_length_um,349758
segment_engine_1200_compact,batch_row_cycles_ratio,1.01021
segment_engine_1200_compact,bench_array_columns,8
segment_engine_1200_compact,bench_cycles_per_batch_row,517.23
segment_engine_1200_compact,cell_area_um2,4879.43
segment_engine_1200_compact,core_area_um2,17412.7
segment_engine_1200_compact,die_area_um2,98400.7
segment_engine_1200_compact,excepted_endpoints,0
segment_engine_1200_compact,exceptions,2
segment_engine_1200_compact,hold_slack_ns,0.012233
segment_engine_1200_compact,period_ns,0.833
segment_engine_1200_compact,power_mw,195.479
segment_engine_1200_compact,setup_slack_ns,0.059686
segment_engine_1200_compact,synth_cells,18087
segment_engine_1200_compact,timed_endpoints,33298
segment_engine_1200_compact,wire_length_um,305032
segment_engine_1200_lp,batch_row_cycles_ratio,1.01021
segment_engine_1200_lp,bench_array_columns,8
segment_engine_1200_lp,bench_cycles_per_batch_row,517.23
segment_engine_1200_lp,cell_area_um2,4689.03
segment_engine_1200_lp,core_area_um2,29000.3
segment_engine_1200_lp,die_area_um2,109988
segment_engine_1200_lp,excepted_endpoints,0
segment_engine_1200_lp,exceptions,2
segment_engine_1200_lp,hold_slack_ns,0.009622
segment_engine_1200_lp,period_ns,0.833
segment_engine_1200_lp,power_mw,195.621
segment_engine_1200_lp,setup_slack_ns,0.045271
segment_engine_1200_lp,synth_cells,18087
segment_engine_1200_lp,timed_endpoints,33298
segment_engine_1200_lp,wire_length_um,303606
segment_engine_1200_rect,batch_row_cycles_ratio,1.01021
segment_engine_1200_rect,bench_array_columns,8
segment_engine_1200_rect,bench_cycles_per_batch_row,517.23
segment_engine_1200_rect,cell_area_um2,4723.77
segment_engine_1200_rect,core_area_um2,29000.3
segment_engine_1200_rect,die_area_um2,109988
segment_engine_1200_rect,excepted_endpoints,0
segment_engine_1200_rect,exceptions,2
segment_engine_1200_rect,hold_slack_ns,0.011035
segment_engine_1200_rect,period_ns,0.833
segment_engine_1200_rect,power_mw,308.91
segment_engine_1200_rect,setup_slack_ns,0.039816
segment_engine_1200_rect,synth_cells,17995
segment_engine_1200_rect,timed_endpoints,33258
segment_engine_1200_rect,wire_length_um,298619
