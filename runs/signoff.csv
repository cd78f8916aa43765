name,figure,value
rtu_sched,bench_answer_to_done_cycles,10
rtu_sched,bench_box_loop_cycles,14
rtu_sched,bench_box_test_cycles,6
rtu_sched,bench_climb_loop_cycles,21
rtu_sched,bench_dispatch_to_link_cycles,9
rtu_sched,bench_fetches_per_cycle,3.651
rtu_sched,bench_fetches_slice0,2650
rtu_sched,bench_fetches_slice1,2673
rtu_sched,bench_fetches_slice2,2879
rtu_sched,bench_fetches_slice3,2897
rtu_sched,bench_octant_fetches_per_cycle,3.3447
rtu_sched,bench_octant_fetches_slice0,2932
rtu_sched,bench_octant_fetches_slice1,2995
rtu_sched,bench_octant_fetches_slice2,2149
rtu_sched,bench_octant_fetches_slice3,2092
rtu_sched,bench_rays,64
rtu_sched,bench_steady_end_ns,9009.3
rtu_sched,bench_steady_start_ns,5387.3
rtu_sched,cell_area_um2,9738.57
rtu_sched,core_area_um2,15425.6
rtu_sched,die_area_um2,15695.1
rtu_sched,excepted_endpoints,0
rtu_sched,exceptions,2
rtu_sched,hold_slack_ns,0.005554
rtu_sched,period_ns,1.176
rtu_sched,power_mw,8.42755
rtu_sched,setup_slack_ns,0.048833
rtu_sched,synth_cells,53780
rtu_sched,timed_endpoints,33610
rtu_sched,wire_length_um,604948
rtu_sched-b,bench_answer_to_done_cycles,10
rtu_sched-b,bench_box_loop_cycles,14
rtu_sched-b,bench_box_test_cycles,6
rtu_sched-b,bench_climb_loop_cycles,21
rtu_sched-b,bench_dispatch_to_link_cycles,9
rtu_sched-b,bench_fetches_per_cycle,3.651
rtu_sched-b,bench_fetches_slice0,2650
rtu_sched-b,bench_fetches_slice1,2673
rtu_sched-b,bench_fetches_slice2,2879
rtu_sched-b,bench_fetches_slice3,2897
rtu_sched-b,bench_octant_fetches_per_cycle,3.3447
rtu_sched-b,bench_octant_fetches_slice0,2932
rtu_sched-b,bench_octant_fetches_slice1,2995
rtu_sched-b,bench_octant_fetches_slice2,2149
rtu_sched-b,bench_octant_fetches_slice3,2092
rtu_sched-b,bench_rays,64
rtu_sched-b,bench_steady_end_ns,9009.3
rtu_sched-b,bench_steady_start_ns,5387.3
rtu_sched-b,cell_area_um2,9762.11
rtu_sched-b,core_area_um2,15425.6
rtu_sched-b,die_area_um2,15695.1
rtu_sched-b,excepted_endpoints,0
rtu_sched-b,exceptions,2
rtu_sched-b,hold_slack_ns,0.003334
rtu_sched-b,period_ns,1.176
rtu_sched-b,power_mw,8.43531
rtu_sched-b,revb_cells_changed,637
rtu_sched-b,setup_slack_ns,0.030512
rtu_sched-b,synth_cells,53780
rtu_sched-b,timed_endpoints,33610
rtu_sched-b,wire_length_um,605209
rtu_sched_1ghz,bench_answer_to_done_cycles,10
rtu_sched_1ghz,bench_box_loop_cycles,14
rtu_sched_1ghz,bench_box_test_cycles,6
rtu_sched_1ghz,bench_climb_loop_cycles,21
rtu_sched_1ghz,bench_dispatch_to_link_cycles,9
rtu_sched_1ghz,bench_fetches_per_cycle,3.651
rtu_sched_1ghz,bench_fetches_slice0,2650
rtu_sched_1ghz,bench_fetches_slice1,2673
rtu_sched_1ghz,bench_fetches_slice2,2879
rtu_sched_1ghz,bench_fetches_slice3,2897
rtu_sched_1ghz,bench_octant_fetches_per_cycle,3.3447
rtu_sched_1ghz,bench_octant_fetches_slice0,2932
rtu_sched_1ghz,bench_octant_fetches_slice1,2995
rtu_sched_1ghz,bench_octant_fetches_slice2,2149
rtu_sched_1ghz,bench_octant_fetches_slice3,2092
rtu_sched_1ghz,bench_rays,64
rtu_sched_1ghz,bench_steady_end_ns,7661
rtu_sched_1ghz,bench_steady_start_ns,4581
rtu_sched_1ghz,cell_area_um2,10334.4
rtu_sched_1ghz,core_area_um2,15425.6
rtu_sched_1ghz,die_area_um2,15695.1
rtu_sched_1ghz,excepted_endpoints,0
rtu_sched_1ghz,exceptions,2
rtu_sched_1ghz,hold_slack_ns,0.005434
rtu_sched_1ghz,period_ns,1
rtu_sched_1ghz,power_mw,10.5953
rtu_sched_1ghz,setup_slack_ns,0.041429
rtu_sched_1ghz,synth_cells,54439
rtu_sched_1ghz,timed_endpoints,33610
rtu_sched_1ghz,wire_length_um,696014
rtu_slice,bench_answer_to_done_cycles,10
rtu_slice,bench_box_loop_cycles,14
rtu_slice,bench_box_test_cycles,6
rtu_slice,bench_climb_loop_cycles,21
rtu_slice,bench_dispatch_to_link_cycles,9
rtu_slice,bench_fetches_per_cycle,3.651
rtu_slice,bench_fetches_slice0,2650
rtu_slice,bench_fetches_slice1,2673
rtu_slice,bench_fetches_slice2,2879
rtu_slice,bench_fetches_slice3,2897
rtu_slice,bench_octant_fetches_per_cycle,3.3447
rtu_slice,bench_octant_fetches_slice0,2932
rtu_slice,bench_octant_fetches_slice1,2995
rtu_slice,bench_octant_fetches_slice2,2149
rtu_slice,bench_octant_fetches_slice3,2092
rtu_slice,bench_rays,64
rtu_slice,bench_steady_end_ns,9009.3
rtu_slice,bench_steady_start_ns,5387.3
rtu_slice,cell_area_um2,631.926
rtu_slice,core_area_um2,11504.5
rtu_slice,die_area_um2,11746.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.004208
rtu_slice,period_ns,1.176
rtu_slice,power_mw,18.8734
rtu_slice,setup_slack_ns,0.229652
rtu_slice,synth_cells,2065
rtu_slice,timed_endpoints,5328
rtu_slice,wire_length_um,53248.7
rtu_slice-b,bench_answer_to_done_cycles,10
rtu_slice-b,bench_box_loop_cycles,14
rtu_slice-b,bench_box_test_cycles,6
rtu_slice-b,bench_climb_loop_cycles,21
rtu_slice-b,bench_dispatch_to_link_cycles,9
rtu_slice-b,bench_fetches_per_cycle,3.651
rtu_slice-b,bench_fetches_slice0,2650
rtu_slice-b,bench_fetches_slice1,2673
rtu_slice-b,bench_fetches_slice2,2879
rtu_slice-b,bench_fetches_slice3,2897
rtu_slice-b,bench_octant_fetches_per_cycle,3.3447
rtu_slice-b,bench_octant_fetches_slice0,2932
rtu_slice-b,bench_octant_fetches_slice1,2995
rtu_slice-b,bench_octant_fetches_slice2,2149
rtu_slice-b,bench_octant_fetches_slice3,2092
rtu_slice-b,bench_rays,64
rtu_slice-b,bench_steady_end_ns,9009.3
rtu_slice-b,bench_steady_start_ns,5387.3
rtu_slice-b,cell_area_um2,633.865
rtu_slice-b,core_area_um2,11504.5
rtu_slice-b,die_area_um2,11746.8
rtu_slice-b,excepted_endpoints,0
rtu_slice-b,exceptions,2
rtu_slice-b,hold_slack_ns,0.00178
rtu_slice-b,period_ns,1.176
rtu_slice-b,power_mw,18.8745
rtu_slice-b,revb_cells_changed,59
rtu_slice-b,setup_slack_ns,0.229179
rtu_slice-b,synth_cells,2065
rtu_slice-b,timed_endpoints,5328
rtu_slice-b,wire_length_um,53281.8
rtu_slice_1ghz,bench_answer_to_done_cycles,10
rtu_slice_1ghz,bench_box_loop_cycles,14
rtu_slice_1ghz,bench_box_test_cycles,6
rtu_slice_1ghz,bench_climb_loop_cycles,21
rtu_slice_1ghz,bench_dispatch_to_link_cycles,9
rtu_slice_1ghz,bench_fetches_per_cycle,3.651
rtu_slice_1ghz,bench_fetches_slice0,2650
rtu_slice_1ghz,bench_fetches_slice1,2673
rtu_slice_1ghz,bench_fetches_slice2,2879
rtu_slice_1ghz,bench_fetches_slice3,2897
rtu_slice_1ghz,bench_octant_fetches_per_cycle,3.3447
rtu_slice_1ghz,bench_octant_fetches_slice0,2932
rtu_slice_1ghz,bench_octant_fetches_slice1,2995
rtu_slice_1ghz,bench_octant_fetches_slice2,2149
rtu_slice_1ghz,bench_octant_fetches_slice3,2092
rtu_slice_1ghz,bench_rays,64
rtu_slice_1ghz,bench_steady_end_ns,7661
rtu_slice_1ghz,bench_steady_start_ns,4581
rtu_slice_1ghz,cell_area_um2,642.949
rtu_slice_1ghz,core_area_um2,11504.5
rtu_slice_1ghz,die_area_um2,11746.8
rtu_slice_1ghz,excepted_endpoints,0
rtu_slice_1ghz,exceptions,2
rtu_slice_1ghz,hold_slack_ns,0.006509
rtu_slice_1ghz,period_ns,1
rtu_slice_1ghz,power_mw,20.7249
rtu_slice_1ghz,setup_slack_ns,0.10956
rtu_slice_1ghz,synth_cells,2053
rtu_slice_1ghz,timed_endpoints,5328
rtu_slice_1ghz,wire_length_um,52848.2
rtu_top,bench_answer_to_done_cycles,10
rtu_top,bench_box_loop_cycles,14
rtu_top,bench_box_test_cycles,6
rtu_top,bench_climb_loop_cycles,21
rtu_top,bench_dispatch_to_link_cycles,9
rtu_top,bench_fetches_per_cycle,3.651
rtu_top,bench_fetches_slice0,2650
rtu_top,bench_fetches_slice1,2673
rtu_top,bench_fetches_slice2,2879
rtu_top,bench_fetches_slice3,2897
rtu_top,bench_octant_fetches_per_cycle,3.3447
rtu_top,bench_octant_fetches_slice0,2932
rtu_top,bench_octant_fetches_slice1,2995
rtu_top,bench_octant_fetches_slice2,2149
rtu_top,bench_octant_fetches_slice3,2092
rtu_top,bench_rays,64
rtu_top,bench_steady_end_ns,9009.3
rtu_top,bench_steady_start_ns,5387.3
rtu_top,cell_area_um2,1950.37
rtu_top,core_area_um2,102172
rtu_top,die_area_um2,103715
rtu_top,excepted_endpoints,0
rtu_top,exceptions,2
rtu_top,fetch_rate_per_64_rays,3.651
rtu_top,hold_slack_ns,0.005361
rtu_top,period_ns,1.176
rtu_top,power_mw,89.4828
rtu_top,setup_slack_ns,0.06709
rtu_top,synth_cells,6061
rtu_top,timed_endpoints,14538
rtu_top,wire_length_um,348562
rtu_top-b,bench_answer_to_done_cycles,10
rtu_top-b,bench_box_loop_cycles,14
rtu_top-b,bench_box_test_cycles,6
rtu_top-b,bench_climb_loop_cycles,21
rtu_top-b,bench_dispatch_to_link_cycles,9
rtu_top-b,bench_fetches_per_cycle,3.651
rtu_top-b,bench_fetches_slice0,2650
rtu_top-b,bench_fetches_slice1,2673
rtu_top-b,bench_fetches_slice2,2879
rtu_top-b,bench_fetches_slice3,2897
rtu_top-b,bench_octant_fetches_per_cycle,3.3447
rtu_top-b,bench_octant_fetches_slice0,2932
rtu_top-b,bench_octant_fetches_slice1,2995
rtu_top-b,bench_octant_fetches_slice2,2149
rtu_top-b,bench_octant_fetches_slice3,2092
rtu_top-b,bench_rays,64
rtu_top-b,bench_steady_end_ns,9009.3
rtu_top-b,bench_steady_start_ns,5387.3
rtu_top-b,cell_area_um2,1950.42
rtu_top-b,core_area_um2,102172
rtu_top-b,die_area_um2,103715
rtu_top-b,excepted_endpoints,0
rtu_top-b,exceptions,2
rtu_top-b,fetch_rate_per_64_rays,3.651
rtu_top-b,hold_slack_ns,0.001397
rtu_top-b,period_ns,1.176
rtu_top-b,power_mw,89.4948
rtu_top-b,revb_cells_changed,4
rtu_top-b,setup_slack_ns,0.067093
rtu_top-b,synth_cells,6061
rtu_top-b,timed_endpoints,14538
rtu_top-b,wire_length_um,348565
rtu_top_1ghz,bench_answer_to_done_cycles,10
rtu_top_1ghz,bench_box_loop_cycles,14
rtu_top_1ghz,bench_box_test_cycles,6
rtu_top_1ghz,bench_climb_loop_cycles,21
rtu_top_1ghz,bench_dispatch_to_link_cycles,9
rtu_top_1ghz,bench_fetches_per_cycle,3.651
rtu_top_1ghz,bench_fetches_slice0,2650
rtu_top_1ghz,bench_fetches_slice1,2673
rtu_top_1ghz,bench_fetches_slice2,2879
rtu_top_1ghz,bench_fetches_slice3,2897
rtu_top_1ghz,bench_octant_fetches_per_cycle,3.3447
rtu_top_1ghz,bench_octant_fetches_slice0,2932
rtu_top_1ghz,bench_octant_fetches_slice1,2995
rtu_top_1ghz,bench_octant_fetches_slice2,2149
rtu_top_1ghz,bench_octant_fetches_slice3,2092
rtu_top_1ghz,bench_rays,64
rtu_top_1ghz,bench_steady_end_ns,7661
rtu_top_1ghz,bench_steady_start_ns,4581
rtu_top_1ghz,cell_area_um2,1897.57
rtu_top_1ghz,core_area_um2,102172
rtu_top_1ghz,die_area_um2,103715
rtu_top_1ghz,excepted_endpoints,0
rtu_top_1ghz,exceptions,2
rtu_top_1ghz,fetch_rate_per_64_rays,3.651
rtu_top_1ghz,hold_slack_ns,0.007149
rtu_top_1ghz,period_ns,1
rtu_top_1ghz,power_mw,99.9073
rtu_top_1ghz,setup_slack_ns,0.014441
rtu_top_1ghz,synth_cells,6037
rtu_top_1ghz,timed_endpoints,14538
rtu_top_1ghz,wire_length_um,343285
