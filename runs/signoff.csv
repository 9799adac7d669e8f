name,figure,value
ffu_slice,bench_bwd_beat_cycles_per_item,4
ffu_slice,bench_bwd_cycles_per_item,4
ffu_slice,bench_cycles,6188
ffu_slice,bench_fwd_beat_cycles_per_item,4
ffu_slice,bench_fwd_cycles_per_item,4
ffu_slice,cell_area_um2,2286.39
ffu_slice,core_area_um2,9221.09
ffu_slice,die_area_um2,10111.3
ffu_slice,excepted_endpoints,0
ffu_slice,exceptions,3
ffu_slice,hold_slack_ns,0.01003
ffu_slice,period_ns,1.176
ffu_slice,power_mw,58.2285
ffu_slice,setup_slack_ns,0.032926
ffu_slice,synth_cells,15318
ffu_slice,timed_endpoints,9409
ffu_slice,wire_length_um,122866
ffu_slice_fanout,bench_bwd_beat_cycles_per_item,4
ffu_slice_fanout,bench_bwd_cycles_per_item,4
ffu_slice_fanout,bench_cycles,6188
ffu_slice_fanout,bench_fwd_beat_cycles_per_item,4
ffu_slice_fanout,bench_fwd_cycles_per_item,4
ffu_slice_fanout,cell_area_um2,2296.89
ffu_slice_fanout,core_area_um2,9221.09
ffu_slice_fanout,die_area_um2,10111.3
ffu_slice_fanout,excepted_endpoints,0
ffu_slice_fanout,exceptions,3
ffu_slice_fanout,hold_slack_ns,0.010029
ffu_slice_fanout,period_ns,1.176
ffu_slice_fanout,power_mw,58.2412
ffu_slice_fanout,setup_slack_ns,0.034911
ffu_slice_fanout,synth_cells,15318
ffu_slice_fanout,timed_endpoints,9409
ffu_slice_fanout,wire_length_um,123550
ffu_slice_fast,bench_bwd_beat_cycles_per_item,4
ffu_slice_fast,bench_bwd_cycles_per_item,4
ffu_slice_fast,bench_cycles,6188
ffu_slice_fast,bench_fwd_beat_cycles_per_item,4
ffu_slice_fast,bench_fwd_cycles_per_item,4
ffu_slice_fast,cell_area_um2,2273.78
ffu_slice_fast,core_area_um2,9221.09
ffu_slice_fast,die_area_um2,10111.3
ffu_slice_fast,excepted_endpoints,0
ffu_slice_fast,exceptions,3
ffu_slice_fast,hold_slack_ns,0.008042
ffu_slice_fast,period_ns,1.111
ffu_slice_fast,power_mw,61.4957
ffu_slice_fast,setup_slack_ns,0.030027
ffu_slice_fast,synth_cells,15559
ffu_slice_fast,timed_endpoints,9409
ffu_slice_fast,wire_length_um,122854
ffu_slice_wide,bench_bwd_beat_cycles_per_item,4
ffu_slice_wide,bench_bwd_cycles_per_item,4
ffu_slice_wide,bench_cycles,6188
ffu_slice_wide,bench_fwd_beat_cycles_per_item,4
ffu_slice_wide,bench_fwd_cycles_per_item,4
ffu_slice_wide,cell_area_um2,2270.94
ffu_slice_wide,core_area_um2,9181.9
ffu_slice_wide,die_area_um2,10031
ffu_slice_wide,excepted_endpoints,0
ffu_slice_wide,exceptions,3
ffu_slice_wide,hold_slack_ns,0.004836
ffu_slice_wide,period_ns,1.176
ffu_slice_wide,power_mw,58.0912
ffu_slice_wide,setup_slack_ns,0.031009
ffu_slice_wide,synth_cells,15318
ffu_slice_wide,timed_endpoints,9409
ffu_slice_wide,wire_length_um,119175
ffu_top,bench_bwd_beat_cycles_per_item,4
ffu_top,bench_bwd_cycles_per_item,3.982
ffu_top,bench_cycles,13258
ffu_top,bench_fwd_beat_cycles_per_item,4
ffu_top,bench_fwd_cycles_per_item,3.982
ffu_top,cell_area_um2,5310.2
ffu_top,core_area_um2,61875
ffu_top,die_area_um2,68005.8
ffu_top,excepted_endpoints,4
ffu_top,exceptions,7
ffu_top,hold_slack_ns,0.010454
ffu_top,max_delays_ns,0.4
ffu_top,period_ns,1.176
ffu_top,power_mw,252.327
ffu_top,setup_slack_ns,0.026909
ffu_top,synth_cells,19229
ffu_top,timed_endpoints,36219
ffu_top,wire_length_um,363176
ffu_top_fanout,bench_bwd_beat_cycles_per_item,4
ffu_top_fanout,bench_bwd_cycles_per_item,3.982
ffu_top_fanout,bench_cycles,13258
ffu_top_fanout,bench_fwd_beat_cycles_per_item,4
ffu_top_fanout,bench_fwd_cycles_per_item,3.982
ffu_top_fanout,cell_area_um2,5341.34
ffu_top_fanout,core_area_um2,61875
ffu_top_fanout,die_area_um2,68005.8
ffu_top_fanout,excepted_endpoints,4
ffu_top_fanout,exceptions,7
ffu_top_fanout,hold_slack_ns,0.010454
ffu_top_fanout,max_delays_ns,0.4
ffu_top_fanout,period_ns,1.176
ffu_top_fanout,power_mw,252.39
ffu_top_fanout,setup_slack_ns,0.024227
ffu_top_fanout,synth_cells,19229
ffu_top_fanout,timed_endpoints,36219
ffu_top_fanout,wire_length_um,364917
ffu_top_fast,bench_bwd_beat_cycles_per_item,4
ffu_top_fast,bench_bwd_cycles_per_item,3.982
ffu_top_fast,bench_cycles,13258
ffu_top_fast,bench_fwd_beat_cycles_per_item,4
ffu_top_fast,bench_fwd_cycles_per_item,3.982
ffu_top_fast,cell_area_um2,5172.52
ffu_top_fast,core_area_um2,61875
ffu_top_fast,die_area_um2,68005.8
ffu_top_fast,excepted_endpoints,4
ffu_top_fast,exceptions,7
ffu_top_fast,hold_slack_ns,0.003688
ffu_top_fast,max_delays_ns,0.346
ffu_top_fast,period_ns,1.111
ffu_top_fast,power_mw,266.532
ffu_top_fast,setup_slack_ns,0.006768
ffu_top_fast,synth_cells,19365
ffu_top_fast,timed_endpoints,36219
ffu_top_fast,wire_length_um,391073
ffu_top_wide,bench_bwd_beat_cycles_per_item,4
ffu_top_wide,bench_bwd_cycles_per_item,3.982
ffu_top_wide,bench_cycles,13258
ffu_top_wide,bench_fwd_beat_cycles_per_item,4
ffu_top_wide,bench_fwd_cycles_per_item,3.982
ffu_top_wide,cell_area_um2,6811.06
ffu_top_wide,core_area_um2,77472.3
ffu_top_wide,die_area_um2,80256.7
ffu_top_wide,die_aspect,2.9013
ffu_top_wide,excepted_endpoints,4
ffu_top_wide,exceptions,7
ffu_top_wide,hold_slack_ns,0.007727
ffu_top_wide,max_delays_ns,0.4
ffu_top_wide,period_ns,1.176
ffu_top_wide,power_mw,342.344
ffu_top_wide,setup_slack_ns,0.012233
ffu_top_wide,synth_cells,21144
ffu_top_wide,timed_endpoints,39581
ffu_top_wide,wire_length_um,608907
