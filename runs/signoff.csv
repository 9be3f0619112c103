name,figure,value
huanuco_ipr,bench_avail_above_counts,18
huanuco_ipr,bench_avail_left_counts,18
huanuco_ipr,bench_corner_ctu128_cycles_per_cu,32
huanuco_ipr,bench_corner_ctu64_cycles_per_cu,32
huanuco_ipr,bench_corner_ctu64_neighbours_cycles_per_cu,32
huanuco_ipr,bench_ctu_align128_cycles_per_cu,32
huanuco_ipr,bench_ctu_align32_cycles_per_cu,32
huanuco_ipr,bench_ctu_align64_cycles_per_cu,32
huanuco_ipr,bench_ctu_mixed_lost_cycles,0
huanuco_ipr,bench_ctu_mixed_samples_per_cycle,8
huanuco_ipr,bench_ext16_ctu64_cycles_per_cu,32
huanuco_ipr,bench_idle_from_ns,794.5
huanuco_ipr,bench_idle_to_ns,3794.5
huanuco_ipr,bench_isp16_column_turnaround,12
huanuco_ipr,bench_isp_turnaround_max,12
huanuco_ipr,bench_mip16_ctu128_cycles_per_cu,32
huanuco_ipr,bench_mip16_ctu32_cycles_per_cu,32
huanuco_ipr,bench_mip16_ctu64_cycles_per_cu,32
huanuco_ipr,bench_mip16_cycles_per_cu,32
huanuco_ipr,bench_mip16_one_ctu_cycles_per_cu,32
huanuco_ipr,bench_mip16_plain_cycles_per_cu,32
huanuco_ipr,bench_mip16_transposed_cycles_per_cu,32
huanuco_ipr,bench_mip16_zorder_cycles_per_cu,47.87
huanuco_ipr,bench_mip16x4_cycles_per_cu,8
huanuco_ipr,bench_mip16x8_cycles_per_cu,16
huanuco_ipr,bench_mip64_after_small_lost_cycles,0
huanuco_ipr,bench_mip64_after_small_samples_per_cycle,8
huanuco_ipr,bench_mip8x16_cycles_per_cu,16
huanuco_ipr,bench_mip8x4_cycles_per_cu,4
huanuco_ipr,bench_mip8x4_jobs_back_to_back,56
huanuco_ipr,bench_mip8x8_cycles_per_cu,8
huanuco_ipr,bench_mip_after_empty_lost_cycles,9
huanuco_ipr,bench_mip_external_random_lost_cycles,0
huanuco_ipr,bench_mip_external_random_samples_per_cycle,8
huanuco_ipr,bench_mip_left_pairs_back_to_back,64
huanuco_ipr,bench_mip_loop_config_max,22
huanuco_ipr,bench_mip_loop_ctu_max,22
huanuco_ipr,bench_mip_loop_idle_max,20
huanuco_ipr,bench_mip_loop_max,20
huanuco_ipr,bench_mip_loop_one_ctu_max,21
huanuco_ipr,bench_mip_loop_strip_max,20
huanuco_ipr,bench_mip_loop_top16_max,20
huanuco_ipr,bench_mip_loop_top32_max,20
huanuco_ipr,bench_mip_loop_top64x16_max,22
huanuco_ipr,bench_mip_loop_top64x64_max,22
huanuco_ipr,bench_mip_mixed_cycles_per_area,32
huanuco_ipr,bench_mip_mixed_random_samples_per_cycle,8
huanuco_ipr,bench_mixed_from_ns,779.5
huanuco_ipr,bench_mixed_samples_per_ns,4.67
huanuco_ipr,bench_mixed_to_ns,3409.5
huanuco_ipr,bench_partial_from_ns,8.5
huanuco_ipr,bench_partial_samples_per_ns,2.24
huanuco_ipr,bench_partial_to_ns,1634.5
huanuco_ipr,bench_resets_after_isp_take_1,5
huanuco_ipr,bench_resets_after_isp_take_2,5
huanuco_ipr,bench_resets_after_isp_take_3,5
huanuco_ipr,bench_resets_after_isp_take_4,5
huanuco_ipr,bench_resets_after_isp_take_5,5
huanuco_ipr,cell_area_um2,19029.8
huanuco_ipr,core_area_um2,40051.2
huanuco_ipr,die_area_um2,41834.2
huanuco_ipr,excepted_endpoints,0
huanuco_ipr,exceptions,2
huanuco_ipr,hold_slack_ns,0.009354
huanuco_ipr,period_ns,1
huanuco_ipr,power_mw,49.7377
huanuco_ipr,setup_slack_ns,0.00407
huanuco_ipr,synth_cells,106512
huanuco_ipr,timed_endpoints,87472
huanuco_ipr,wire_length_um,1.50811e+06
