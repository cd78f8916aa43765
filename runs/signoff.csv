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
rtu_sched,cell_area_um2,9700.07
rtu_sched,core_area_um2,15425.6
rtu_sched,die_area_um2,15695.1
rtu_sched,excepted_endpoints,0
rtu_sched,exceptions,2
rtu_sched,hold_slack_ns,0.005032
rtu_sched,period_ns,1.176
rtu_sched,power_mw,8.42872
rtu_sched,setup_slack_ns,0.050765
rtu_sched,synth_cells,53780
rtu_sched,timed_endpoints,33610
rtu_sched,wire_length_um,605792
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
rtu_top,cell_area_um2,1945.21
rtu_top,core_area_um2,102172
rtu_top,die_area_um2,103715
rtu_top,excepted_endpoints,0
rtu_top,exceptions,2
rtu_top,fetch_rate_per_64_rays,3.651
rtu_top,hold_slack_ns,0.006828
rtu_top,period_ns,1.176
rtu_top,power_mw,89.4514
rtu_top,setup_slack_ns,0.032335
rtu_top,synth_cells,6061
rtu_top,timed_endpoints,14538
rtu_top,wire_length_um,348038
