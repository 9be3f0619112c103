name,figure,value
huanuco_ipr,bench_avail_above_counts,18
huanuco_ipr,bench_avail_left_counts,18
huanuco_ipr,bench_idle_from_ns,794.5
huanuco_ipr,bench_idle_to_ns,3794.5
huanuco_ipr,bench_isp_turnaround_max,12
huanuco_ipr,bench_mip16_cycles_per_cu,32
huanuco_ipr,bench_mip16_plain_cycles_per_cu,32
huanuco_ipr,bench_mip16_transposed_cycles_per_cu,32
huanuco_ipr,bench_mip16_zorder_cycles_per_cu,47.87
huanuco_ipr,bench_mip_loop_max,20
huanuco_ipr,bench_mixed_from_ns,779.5
huanuco_ipr,bench_mixed_samples_per_ns,4.4
huanuco_ipr,bench_mixed_to_ns,3573.5
huanuco_ipr,bench_partial_from_ns,8.5
huanuco_ipr,bench_partial_samples_per_ns,2.13
huanuco_ipr,bench_partial_to_ns,1716.5
huanuco_ipr,cell_area_um2,18743.2
huanuco_ipr,core_area_um2,40051.2
huanuco_ipr,die_area_um2,41834.2
huanuco_ipr,excepted_endpoints,0
huanuco_ipr,exceptions,2
huanuco_ipr,hold_slack_ns,0.00674
huanuco_ipr,period_ns,1
huanuco_ipr,power_mw,42.5811
huanuco_ipr,setup_slack_ns,0.007942
huanuco_ipr,synth_cells,104680
huanuco_ipr,timed_endpoints,84692
huanuco_ipr,wire_length_um,1.65223e+06
