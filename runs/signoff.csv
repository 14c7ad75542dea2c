name,figure,value
csi_engine,bench_cycles,265288
csi_engine,bench_idle_end_ns,18275.3
csi_engine,bench_idle_start_ns,195.264
csi_engine,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine,bench_search_end_ns,239785
csi_engine,bench_search_start_ns,562.74
csi_engine,bench_subband_hypothesis_cycles,16.1515
csi_engine,cell_area_um2,7503.49
csi_engine,core_area_um2,17449.3
csi_engine,die_area_um2,18632.5
csi_engine,excepted_endpoints,0
csi_engine,exceptions,2
csi_engine,hold_slack_ns,0.008722
csi_engine,period_ns,0.90422
csi_engine,power_mw,33.6098
csi_engine,setup_slack_ns,0.021108
csi_engine,synth_cells,43146
csi_engine,timed_endpoints,29240
csi_engine,wire_length_um,273720
csi_engine_compact,bench_cycles,265290
csi_engine_compact,bench_idle_end_ns,18275.3
csi_engine_compact,bench_idle_start_ns,195.264
csi_engine_compact,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_compact,bench_search_end_ns,239785
csi_engine_compact,bench_search_start_ns,562.74
csi_engine_compact,bench_subband_hypothesis_cycles,16.1515
csi_engine_compact,cell_area_um2,7554.18
csi_engine_compact,core_area_um2,15371.8
csi_engine_compact,die_area_um2,16483.1
csi_engine_compact,excepted_endpoints,0
csi_engine_compact,exceptions,2
csi_engine_compact,hold_slack_ns,0.00921
csi_engine_compact,period_ns,0.90422
csi_engine_compact,power_mw,33.5441
csi_engine_compact,setup_slack_ns,0.021219
csi_engine_compact,synth_cells,43785
csi_engine_compact,timed_endpoints,29784
csi_engine_compact,wire_length_um,270993
csi_engine_eco1,bench_cycles,265290
csi_engine_eco1,bench_idle_end_ns,18275.3
csi_engine_eco1,bench_idle_start_ns,195.264
csi_engine_eco1,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_eco1,bench_search_end_ns,239785
csi_engine_eco1,bench_search_start_ns,562.74
csi_engine_eco1,bench_subband_hypothesis_cycles,16.1515
csi_engine_eco1,cell_area_um2,7596.97
csi_engine_eco1,core_area_um2,17449.3
csi_engine_eco1,die_area_um2,18632.5
csi_engine_eco1,excepted_endpoints,0
csi_engine_eco1,exceptions,2
csi_engine_eco1,hold_slack_ns,0.0093
csi_engine_eco1,period_ns,0.90422
csi_engine_eco1,power_mw,33.6327
csi_engine_eco1,setup_slack_ns,0.022081
csi_engine_eco1,synth_cells,43785
csi_engine_eco1,timed_endpoints,29784
csi_engine_eco1,wire_length_um,290399
csi_engine_eco2,bench_cycles,35090
csi_engine_eco2,bench_idle_end_ns,18275.3
csi_engine_eco2,bench_idle_start_ns,195.264
csi_engine_eco2,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_eco2,bench_search_end_ns,239785
csi_engine_eco2,bench_search_start_ns,562.74
csi_engine_eco2,bench_subband_hypothesis_cycles,16.1515
csi_engine_eco2,cell_area_um2,7506.18
csi_engine_eco2,core_area_um2,17449.3
csi_engine_eco2,die_area_um2,18632.5
csi_engine_eco2,excepted_endpoints,0
csi_engine_eco2,exceptions,2
csi_engine_eco2,hold_slack_ns,0.008803
csi_engine_eco2,period_ns,0.90422
csi_engine_eco2,power_mw,37.2531
csi_engine_eco2,setup_slack_ns,0.02128
csi_engine_eco2,synth_cells,44007
csi_engine_eco2,timed_endpoints,29240
csi_engine_eco2,wire_length_um,274264
csi_engine_fast,bench_cycles,265290
csi_engine_fast,bench_idle_end_ns,16455.8
csi_engine_fast,bench_idle_start_ns,175.824
csi_engine_fast,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_fast,bench_search_end_ns,215912
csi_engine_fast,bench_search_start_ns,506.715
csi_engine_fast,bench_subband_hypothesis_cycles,16.1515
csi_engine_fast,cell_area_um2,7664.01
csi_engine_fast,core_area_um2,17449.3
csi_engine_fast,die_area_um2,18632.5
csi_engine_fast,excepted_endpoints,0
csi_engine_fast,exceptions,2
csi_engine_fast,hold_slack_ns,0.006617
csi_engine_fast,period_ns,0.8138
csi_engine_fast,power_mw,37.5297
csi_engine_fast,setup_slack_ns,0.021148
csi_engine_fast,synth_cells,45285
csi_engine_fast,timed_endpoints,29784
csi_engine_fast,wire_length_um,286409
csi_engine_fast_lp,bench_cycles,265290
csi_engine_fast_lp,bench_idle_end_ns,16455.8
csi_engine_fast_lp,bench_idle_start_ns,175.824
csi_engine_fast_lp,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_fast_lp,bench_search_end_ns,215912
csi_engine_fast_lp,bench_search_start_ns,506.715
csi_engine_fast_lp,bench_subband_hypothesis_cycles,16.1515
csi_engine_fast_lp,cell_area_um2,6645.33
csi_engine_fast_lp,cell_power_mw,11.8927
csi_engine_fast_lp,core_area_um2,17449.3
csi_engine_fast_lp,die_area_um2,18632.5
csi_engine_fast_lp,excepted_endpoints,0
csi_engine_fast_lp,exceptions,2
csi_engine_fast_lp,hold_slack_ns,0.00723
csi_engine_fast_lp,period_ns,0.8138
csi_engine_fast_lp,power_mw,35.3494
csi_engine_fast_lp,setup_slack_ns,0.022419
csi_engine_fast_lp,synth_cells,43581
csi_engine_fast_lp,timed_endpoints,28768
csi_engine_fast_lp,wire_length_um,261532
csi_engine_fast_metal_eco,bench_cycles,35095
csi_engine_fast_metal_eco,bench_idle_end_ns,16455.8
csi_engine_fast_metal_eco,bench_idle_start_ns,175.824
csi_engine_fast_metal_eco,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_fast_metal_eco,bench_search_end_ns,215912
csi_engine_fast_metal_eco,bench_search_start_ns,506.715
csi_engine_fast_metal_eco,bench_subband_hypothesis_cycles,16.1515
csi_engine_fast_metal_eco,cell_area_um2,6713.35
csi_engine_fast_metal_eco,cell_power_mw,15.1084
csi_engine_fast_metal_eco,core_area_um2,17449.3
csi_engine_fast_metal_eco,die_area_um2,18632.5
csi_engine_fast_metal_eco,excepted_endpoints,0
csi_engine_fast_metal_eco,exceptions,2
csi_engine_fast_metal_eco,hold_slack_ns,0.008314
csi_engine_fast_metal_eco,period_ns,0.8138
csi_engine_fast_metal_eco,power_mw,38.9056
csi_engine_fast_metal_eco,setup_slack_ns,0.021864
csi_engine_fast_metal_eco,synth_cells,43960
csi_engine_fast_metal_eco,timed_endpoints,28768
csi_engine_fast_metal_eco,wire_length_um,262301
csi_engine_fast_spare,bench_cycles,265290
csi_engine_fast_spare,bench_idle_end_ns,16455.8
csi_engine_fast_spare,bench_idle_start_ns,175.824
csi_engine_fast_spare,bench_partial_subband_hypothesis_cycles,16.6055
csi_engine_fast_spare,bench_search_end_ns,215912
csi_engine_fast_spare,bench_search_start_ns,506.715
csi_engine_fast_spare,bench_subband_hypothesis_cycles,16.1515
csi_engine_fast_spare,cell_area_um2,6713.35
csi_engine_fast_spare,cell_power_mw,11.9838
csi_engine_fast_spare,core_area_um2,17449.3
csi_engine_fast_spare,die_area_um2,18632.5
csi_engine_fast_spare,excepted_endpoints,0
csi_engine_fast_spare,exceptions,2
csi_engine_fast_spare,hold_slack_ns,0.008314
csi_engine_fast_spare,period_ns,0.8138
csi_engine_fast_spare,power_mw,35.4412
csi_engine_fast_spare,setup_slack_ns,0.021864
csi_engine_fast_spare,synth_cells,43581
csi_engine_fast_spare,timed_endpoints,28768
csi_engine_fast_spare,wire_length_um,262259
