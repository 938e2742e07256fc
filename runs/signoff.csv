name,figure,value
vmu,bench_cycles,3997
vmu,bench_indexed_elements_per_100_cycles,185
vmu,bench_steady_end_ns,4877
vmu,bench_steady_start_ns,1741
vmu,bench_strided_elements_per_100_cycles,188
vmu,bench_unit_stride_lines_per_100_cycles,97
vmu,cell_area_um2,18778.9
vmu,core_area_um2,42651.1
vmu,die_area_um2,43566.4
vmu,excepted_endpoints,2632
vmu,exceptions,12
vmu,hold_slack_ns,0.00385
vmu,max_delays_ns,1.25
vmu,period_ns,1.25
vmu,power_mw,137.411
vmu,setup_slack_ns,0.04443
vmu,synth_cells,102863
vmu,timed_endpoints,96086
vmu,wire_length_um,923452
vmu_drain,bench_cycles,5221
vmu_drain,bench_indexed_elements_per_100_cycles,186
vmu_drain,bench_indexed_store_elements_per_100_cycles,200
vmu_drain,bench_page_check_hit_cycles,7
vmu_drain,bench_steady_end_ns,4873
vmu_drain,bench_steady_start_ns,1741
vmu_drain,bench_strided_elements_per_100_cycles,188
vmu_drain,bench_unit_stride_lines_per_100_cycles,97
vmu_drain,cell_area_um2,17712.8
vmu_drain,core_area_um2,42651.1
vmu_drain,die_area_um2,43566.4
vmu_drain,excepted_endpoints,2632
vmu_drain,exceptions,12
vmu_drain,hold_slack_ns,0.002053
vmu_drain,max_delays_ns,1.25
vmu_drain,period_ns,1.25
vmu_drain,power_mw,124.322
vmu_drain,setup_slack_ns,0.045094
vmu_drain,synth_cells,84223
vmu_drain,timed_endpoints,104846
vmu_drain,wire_length_um,914616
vmu_eco,bench_cycles,3997
vmu_eco,bench_indexed_elements_per_100_cycles,185
vmu_eco,bench_page_check_hit_cycles,7
vmu_eco,bench_steady_end_ns,4877
vmu_eco,bench_steady_start_ns,1741
vmu_eco,bench_strided_elements_per_100_cycles,188
vmu_eco,bench_unit_stride_lines_per_100_cycles,97
vmu_eco,cell_area_um2,18780.7
vmu_eco,core_area_um2,42651.1
vmu_eco,die_area_um2,43566.4
vmu_eco,excepted_endpoints,2632
vmu_eco,exceptions,12
vmu_eco,hold_slack_ns,0.003856
vmu_eco,max_delays_ns,1.25
vmu_eco,period_ns,1.25
vmu_eco,power_mw,137.412
vmu_eco,setup_slack_ns,0.04443
vmu_eco,synth_cells,101829
vmu_eco,timed_endpoints,96086
vmu_eco,wire_length_um,923855
vmu_fix,bench_cycles,5221
vmu_fix,bench_indexed_elements_per_100_cycles,186
vmu_fix,bench_indexed_store_elements_per_100_cycles,200
vmu_fix,bench_page_check_hit_cycles,7
vmu_fix,bench_steady_end_ns,4873
vmu_fix,bench_steady_start_ns,1741
vmu_fix,bench_strided_elements_per_100_cycles,188
vmu_fix,bench_unit_stride_lines_per_100_cycles,97
vmu_fix,cell_area_um2,16873.3
vmu_fix,core_area_um2,42651.1
vmu_fix,die_area_um2,43566.4
vmu_fix,excepted_endpoints,2632
vmu_fix,exceptions,12
vmu_fix,hold_slack_ns,0.00303
vmu_fix,max_delays_ns,1.25
vmu_fix,period_ns,1.25
vmu_fix,power_mw,125.545
vmu_fix,setup_slack_ns,0.036543
vmu_fix,synth_cells,77856
vmu_fix,timed_endpoints,100550
vmu_fix,wire_length_um,901621
vmu_flush,bench_cycles,5221
vmu_flush,bench_indexed_elements_per_100_cycles,186
vmu_flush,bench_indexed_store_elements_per_100_cycles,200
vmu_flush,bench_page_check_hit_cycles,7
vmu_flush,bench_steady_end_ns,4873
vmu_flush,bench_steady_start_ns,1741
vmu_flush,bench_strided_elements_per_100_cycles,188
vmu_flush,bench_unit_stride_lines_per_100_cycles,97
vmu_flush,cell_area_um2,17564.6
vmu_flush,core_area_um2,42651.1
vmu_flush,die_area_um2,43566.4
vmu_flush,excepted_endpoints,2632
vmu_flush,exceptions,12
vmu_flush,hold_slack_ns,0.002462
vmu_flush,max_delays_ns,1.25
vmu_flush,period_ns,1.25
vmu_flush,power_mw,124.162
vmu_flush,setup_slack_ns,0.019649
vmu_flush,synth_cells,83476
vmu_flush,timed_endpoints,104858
vmu_flush,wire_length_um,908354
vmu_lp,bench_cycles,3997
vmu_lp,bench_indexed_elements_per_100_cycles,185
vmu_lp,bench_page_check_hit_cycles,7
vmu_lp,bench_steady_end_ns,4877
vmu_lp,bench_steady_start_ns,1741
vmu_lp,bench_strided_elements_per_100_cycles,188
vmu_lp,bench_unit_stride_lines_per_100_cycles,97
vmu_lp,cell_area_um2,16490.7
vmu_lp,core_area_um2,42651.1
vmu_lp,die_area_um2,43566.4
vmu_lp,excepted_endpoints,2632
vmu_lp,exceptions,12
vmu_lp,hold_slack_ns,0.002639
vmu_lp,max_delays_ns,1.25
vmu_lp,period_ns,1.25
vmu_lp,power_mw,123.295
vmu_lp,setup_slack_ns,0.036469
vmu_lp,synth_cells,78458
vmu_lp,timed_endpoints,99940
vmu_lp,wire_length_um,852143
