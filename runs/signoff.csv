name,figure,value
dfu_part,bench_cycles,136477
dfu_part,bench_rgb_pixels_per_kcycle,997.9
dfu_part,bench_splat_pixels_per_kcycle,1000
dfu_part,cell_area_um2,1282.21
dfu_part,core_area_um2,12567.3
dfu_part,die_area_um2,13056.2
dfu_part,excepted_endpoints,0
dfu_part,exceptions,2
dfu_part,hold_slack_ns,0.009375
dfu_part,period_ns,0.943
dfu_part,power_mw,60.0597
dfu_part,setup_slack_ns,0.041976
dfu_part,synth_cells,7632
dfu_part,timed_endpoints,6882
dfu_part,wire_length_um,79508.6
dfu_part_1200,bench_cycles,136564
dfu_part_1200,bench_rgb_pixels_per_kcycle,997.9
dfu_part_1200,bench_splat_pixels_per_kcycle,1000
dfu_part_1200,cell_area_um2,1315.68
dfu_part_1200,core_area_um2,12567.3
dfu_part_1200,die_area_um2,13056.2
dfu_part_1200,excepted_endpoints,0
dfu_part_1200,exceptions,2
dfu_part_1200,hold_slack_ns,0.008416
dfu_part_1200,period_ns,0.833
dfu_part_1200,power_mw,14.7753
dfu_part_1200,setup_slack_ns,0.028226
dfu_part_1200,synth_cells,7876
dfu_part_1200,timed_endpoints,6914
dfu_part_1200,wire_length_um,81555.2
dfu_part_1200_base,bench_cycles,136564
dfu_part_1200_base,bench_rgb_pixels_per_kcycle,997.9
dfu_part_1200_base,bench_splat_pixels_per_kcycle,1000
dfu_part_1200_base,cell_area_um2,1352.62
dfu_part_1200_base,core_area_um2,12567.3
dfu_part_1200_base,die_area_um2,13056.2
dfu_part_1200_base,excepted_endpoints,0
dfu_part_1200_base,exceptions,2
dfu_part_1200_base,hold_slack_ns,0.010578
dfu_part_1200_base,period_ns,0.833
dfu_part_1200_base,power_mw,14.8469
dfu_part_1200_base,setup_slack_ns,0.035359
dfu_part_1200_base,synth_cells,7876
dfu_part_1200_base,timed_endpoints,6914
dfu_part_1200_base,wire_length_um,82357.8
dfu_part_1333,bench_cycles,136664
dfu_part_1333,bench_rgb_pixels_per_kcycle,997.9
dfu_part_1333,bench_splat_pixels_per_kcycle,1000
dfu_part_1333,cell_area_um2,1426.19
dfu_part_1333,core_area_um2,12567.3
dfu_part_1333,die_area_um2,13056.2
dfu_part_1333,excepted_endpoints,0
dfu_part_1333,exceptions,2
dfu_part_1333,hold_slack_ns,0.011382
dfu_part_1333,period_ns,0.75
dfu_part_1333,power_mw,15.1191
dfu_part_1333,setup_slack_ns,0.033731
dfu_part_1333,synth_cells,8591
dfu_part_1333,timed_endpoints,6914
dfu_part_1333,wire_length_um,82754.8
dfu_part_1333_rev3,bench_cycles,136664
dfu_part_1333_rev3,bench_rgb_pixels_per_kcycle,997.9
dfu_part_1333_rev3,bench_splat_pixels_per_kcycle,1000
dfu_part_1333_rev3,cell_area_um2,1426.19
dfu_part_1333_rev3,core_area_um2,12567.3
dfu_part_1333_rev3,die_area_um2,13056.2
dfu_part_1333_rev3,excepted_endpoints,0
dfu_part_1333_rev3,exceptions,2
dfu_part_1333_rev3,hold_slack_ns,0.011375
dfu_part_1333_rev3,period_ns,0.75
dfu_part_1333_rev3,power_mw,15.1192
dfu_part_1333_rev3,setup_slack_ns,0.033428
dfu_part_1333_rev3,synth_cells,8443
dfu_part_1333_rev3,timed_endpoints,6916
dfu_part_1333_rev3,wire_length_um,82910.7
dfu_part_1333_rev4,bench_cycles,136664
dfu_part_1333_rev4,bench_rgb_pixels_per_kcycle,997.9
dfu_part_1333_rev4,bench_splat_pixels_per_kcycle,1000
dfu_part_1333_rev4,cell_area_um2,1395.76
dfu_part_1333_rev4,core_area_um2,12567.3
dfu_part_1333_rev4,die_area_um2,13056.2
dfu_part_1333_rev4,excepted_endpoints,0
dfu_part_1333_rev4,exceptions,2
dfu_part_1333_rev4,hold_slack_ns,0.009288
dfu_part_1333_rev4,period_ns,0.75
dfu_part_1333_rev4,power_mw,15.0496
dfu_part_1333_rev4,setup_slack_ns,0.019394
dfu_part_1333_rev4,synth_cells,8443
dfu_part_1333_rev4,timed_endpoints,6918
dfu_part_1333_rev4,wire_length_um,82888.1
dfu_part_eco,bench_cycles,136477
dfu_part_eco,bench_rgb_pixels_per_kcycle,997.9
dfu_part_eco,bench_splat_pixels_per_kcycle,1000
dfu_part_eco,cell_area_um2,1292.09
dfu_part_eco,core_area_um2,12567.3
dfu_part_eco,die_area_um2,13056.2
dfu_part_eco,excepted_endpoints,0
dfu_part_eco,exceptions,2
dfu_part_eco,hold_slack_ns,0.009163
dfu_part_eco,period_ns,0.943
dfu_part_eco,power_mw,14.5809
dfu_part_eco,setup_slack_ns,0.041976
dfu_part_eco,synth_cells,7636
dfu_part_eco,timed_endpoints,6914
dfu_part_eco,wire_length_um,79501.4
dfu_top,bench_cycles,136477
dfu_top,bench_rgb_pixels_per_kcycle,997.9
dfu_top,bench_splat_pixels_per_kcycle,1000
dfu_top,cell_area_um2,3936.63
dfu_top,core_area_um2,57484.9
dfu_top,die_area_um2,57484.9
dfu_top,excepted_endpoints,551
dfu_top,exceptions,10
dfu_top,hold_slack_ns,0.008448
dfu_top,max_delays_ns,10.943
dfu_top,period_ns,0.943
dfu_top,power_mw,287.862
dfu_top,setup_slack_ns,0.044766
dfu_top,synth_cells,21093
dfu_top,timed_endpoints,20152
dfu_top,wire_length_um,233219
dfu_top_1200,bench_cycles,136564
dfu_top_1200,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1200,bench_splat_pixels_per_kcycle,1000
dfu_top_1200,cell_area_um2,3986.57
dfu_top_1200,core_area_um2,57484.9
dfu_top_1200,die_area_um2,57484.9
dfu_top_1200,excepted_endpoints,551
dfu_top_1200,exceptions,10
dfu_top_1200,hold_slack_ns,0.001513
dfu_top_1200,max_delays_ns,10.833
dfu_top_1200,period_ns,0.833
dfu_top_1200,power_mw,111.096
dfu_top_1200,setup_slack_ns,0.037144
dfu_top_1200,synth_cells,22009
dfu_top_1200,timed_endpoints,20152
dfu_top_1200,wire_length_um,228059
dfu_top_1200_base,bench_cycles,136564
dfu_top_1200_base,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1200_base,bench_splat_pixels_per_kcycle,1000
dfu_top_1200_base,cell_area_um2,4022.05
dfu_top_1200_base,core_area_um2,57484.9
dfu_top_1200_base,die_area_um2,57484.9
dfu_top_1200_base,excepted_endpoints,551
dfu_top_1200_base,exceptions,10
dfu_top_1200_base,hold_slack_ns,0.008199
dfu_top_1200_base,max_delays_ns,10.833
dfu_top_1200_base,period_ns,0.833
dfu_top_1200_base,power_mw,111.319
dfu_top_1200_base,setup_slack_ns,0.029029
dfu_top_1200_base,synth_cells,21627
dfu_top_1200_base,timed_endpoints,20152
dfu_top_1200_base,wire_length_um,226667
dfu_top_1200_rev2,bench_cycles,136564
dfu_top_1200_rev2,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1200_rev2,bench_splat_pixels_per_kcycle,1000
dfu_top_1200_rev2,cell_area_um2,4022.05
dfu_top_1200_rev2,core_area_um2,57484.9
dfu_top_1200_rev2,die_area_um2,57484.9
dfu_top_1200_rev2,excepted_endpoints,551
dfu_top_1200_rev2,exceptions,10
dfu_top_1200_rev2,hold_slack_ns,0.008199
dfu_top_1200_rev2,max_delays_ns,10.833
dfu_top_1200_rev2,period_ns,0.833
dfu_top_1200_rev2,power_mw,111.32
dfu_top_1200_rev2,setup_slack_ns,0.029592
dfu_top_1200_rev2,synth_cells,21592
dfu_top_1200_rev2,timed_endpoints,20154
dfu_top_1200_rev2,wire_length_um,226944
dfu_top_1333,bench_cycles,136664
dfu_top_1333,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1333,bench_splat_pixels_per_kcycle,1000
dfu_top_1333,cell_area_um2,4208.04
dfu_top_1333,core_area_um2,57484.9
dfu_top_1333,die_area_um2,57484.9
dfu_top_1333,excepted_endpoints,489
dfu_top_1333,exceptions,10
dfu_top_1333,hold_slack_ns,0.003122
dfu_top_1333,max_delays_ns,10.75
dfu_top_1333,period_ns,0.75
dfu_top_1333,power_mw,117.389
dfu_top_1333,setup_slack_ns,0.008772
dfu_top_1333,synth_cells,23554
dfu_top_1333,timed_endpoints,20710
dfu_top_1333,wire_length_um,259646
dfu_top_1333_rev3,bench_cycles,136664
dfu_top_1333_rev3,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1333_rev3,bench_splat_pixels_per_kcycle,1000
dfu_top_1333_rev3,cell_area_um2,4208.04
dfu_top_1333_rev3,core_area_um2,57484.9
dfu_top_1333_rev3,die_area_um2,57484.9
dfu_top_1333_rev3,excepted_endpoints,489
dfu_top_1333_rev3,exceptions,10
dfu_top_1333_rev3,hold_slack_ns,0.003122
dfu_top_1333_rev3,max_delays_ns,10.75
dfu_top_1333_rev3,period_ns,0.75
dfu_top_1333_rev3,power_mw,117.383
dfu_top_1333_rev3,setup_slack_ns,0.008772
dfu_top_1333_rev3,synth_cells,23425
dfu_top_1333_rev3,timed_endpoints,20710
dfu_top_1333_rev3,wire_length_um,259647
dfu_top_1333_rev4,bench_cycles,136664
dfu_top_1333_rev4,bench_rgb_pixels_per_kcycle,997.9
dfu_top_1333_rev4,bench_splat_pixels_per_kcycle,1000
dfu_top_1333_rev4,cell_area_um2,4163.7
dfu_top_1333_rev4,core_area_um2,57484.9
dfu_top_1333_rev4,die_area_um2,57484.9
dfu_top_1333_rev4,excepted_endpoints,489
dfu_top_1333_rev4,exceptions,10
dfu_top_1333_rev4,hold_slack_ns,0.002825
dfu_top_1333_rev4,max_delays_ns,10.75
dfu_top_1333_rev4,period_ns,0.75
dfu_top_1333_rev4,power_mw,116.957
dfu_top_1333_rev4,setup_slack_ns,0.007958
dfu_top_1333_rev4,synth_cells,23149
dfu_top_1333_rev4,timed_endpoints,20710
dfu_top_1333_rev4,wire_length_um,260754
dfu_top_eco,bench_cycles,136477
dfu_top_eco,bench_rgb_pixels_per_kcycle,997.9
dfu_top_eco,bench_splat_pixels_per_kcycle,1000
dfu_top_eco,cell_area_um2,3936.63
dfu_top_eco,core_area_um2,57484.9
dfu_top_eco,die_area_um2,57484.9
dfu_top_eco,excepted_endpoints,551
dfu_top_eco,exceptions,10
dfu_top_eco,hold_slack_ns,0.008448
dfu_top_eco,max_delays_ns,10.943
dfu_top_eco,period_ns,0.943
dfu_top_eco,power_mw,105.947
dfu_top_eco,setup_slack_ns,0.044766
dfu_top_eco,synth_cells,21093
dfu_top_eco,timed_endpoints,20152
dfu_top_eco,wire_length_um,233219
