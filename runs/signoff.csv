name,figure,value
fbd_slice,bench_cycles,34825
fbd_slice,bench_pixels_per_kcycle,8000
fbd_slice,bench_superblock_cycles,128
fbd_slice,bench_window_end_ns,17250
fbd_slice,bench_window_start_ns,1793
fbd_slice,cell_area_um2,4596.77
fbd_slice,core_area_um2,15071.8
fbd_slice,die_area_um2,15456
fbd_slice,excepted_endpoints,0
fbd_slice,exceptions,2
fbd_slice,hold_slack_ns,0.005581
fbd_slice,period_ns,0.9434
fbd_slice,power_mw,29.7089
fbd_slice,setup_slack_ns,0.006493
fbd_slice,synth_cells,34757
fbd_slice,timed_endpoints,18534
fbd_slice,wire_length_um,227481
fbd_header,bench_cycles,34825
fbd_header,bench_pixels_per_kcycle,8000
fbd_header,bench_superblock_cycles,128
fbd_header,bench_window_end_ns,17250
fbd_header,bench_window_start_ns,1793
fbd_header,cell_area_um2,4402.02
fbd_header,core_area_um2,14891.6
fbd_header,die_area_um2,15272
fbd_header,excepted_endpoints,0
fbd_header,exceptions,2
fbd_header,hold_slack_ns,0.005047
fbd_header,period_ns,0.9434
fbd_header,power_mw,29.0343
fbd_header,setup_slack_ns,0.00384
fbd_header,synth_cells,25440
fbd_header,timed_endpoints,21650
fbd_header,wire_length_um,258512
fbd_top,bench_cycles,34800
fbd_top,bench_pixels_per_kcycle,8000
fbd_top,bench_superblock_cycles,128
fbd_top,bench_window_end_ns,17224
fbd_top,bench_window_start_ns,1767
fbd_top,cell_area_um2,5041.01
fbd_top,core_area_um2,116629
fbd_top,die_area_um2,118320
fbd_top,excepted_endpoints,328
fbd_top,exceptions,12
fbd_top,hold_slack_ns,0.010994
fbd_top,period_ns,0.9434
fbd_top,power_mw,192.248
fbd_top,setup_slack_ns,0.014777
fbd_top,synth_cells,16969
fbd_top,timed_endpoints,28386
fbd_top,wire_length_um,654240
fbd_top,max_delays_ns,0.9434
fbd_slice_eco,bench_cycles,34825
fbd_slice_eco,bench_pixels_per_kcycle,8000
fbd_slice_eco,bench_superblock_cycles,128
fbd_slice_eco,bench_window_end_ns,17250
fbd_slice_eco,bench_window_start_ns,1793
fbd_slice_eco,cell_area_um2,4618.81
fbd_slice_eco,core_area_um2,15071.8
fbd_slice_eco,die_area_um2,15456
fbd_slice_eco,excepted_endpoints,0
fbd_slice_eco,exceptions,2
fbd_slice_eco,hold_slack_ns,0.00214
fbd_slice_eco,period_ns,0.9434
fbd_slice_eco,power_mw,30.0977
fbd_slice_eco,setup_slack_ns,0.010316
fbd_slice_eco,synth_cells,35123
fbd_slice_eco,timed_endpoints,18542
fbd_slice_eco,wire_length_um,230808
fbd_slice_eco,eco_disturbance_pct,0.722438
fbd_top_eco,bench_cycles,34800
fbd_top_eco,bench_pixels_per_kcycle,8000
fbd_top_eco,bench_superblock_cycles,128
fbd_top_eco,bench_window_end_ns,17224
fbd_top_eco,bench_window_start_ns,1767
fbd_top_eco,cell_area_um2,5041.01
fbd_top_eco,core_area_um2,116629
fbd_top_eco,die_area_um2,118320
fbd_top_eco,excepted_endpoints,328
fbd_top_eco,exceptions,12
fbd_top_eco,hold_slack_ns,0.01076
fbd_top_eco,period_ns,0.9434
fbd_top_eco,power_mw,193.591
fbd_top_eco,setup_slack_ns,0.014793
fbd_top_eco,synth_cells,16969
fbd_top_eco,timed_endpoints,28386
fbd_top_eco,wire_length_um,654240
fbd_top_eco,max_delays_ns,0.9434
