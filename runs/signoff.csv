name,figure,value
ceiba_tnr,bench_cycles,31740
ceiba_tnr,bench_gpixel_per_s,2.4
ceiba_tnr,bench_idle_end_ns,10230.4
ceiba_tnr,bench_idle_start_ns,7726.4
ceiba_tnr,bench_preview_end_ns,13151.3
ceiba_tnr,bench_preview_start_ns,631.4
ceiba_tnr,cell_area_um2,16146.9
ceiba_tnr,core_area_um2,69966.5
ceiba_tnr,die_area_um2,72334.3
ceiba_tnr,excepted_endpoints,1720
ceiba_tnr,exceptions,11
ceiba_tnr,hold_slack_ns,0.000691
ceiba_tnr,max_delays_ns,5.9375
ceiba_tnr,period_ns,0.625
ceiba_tnr,pj_per_pixel,57.9682
ceiba_tnr,power_mw,139.124
ceiba_tnr,setup_slack_ns,0.003769
ceiba_tnr,synth_cells,75182
ceiba_tnr,timed_endpoints,108726
ceiba_tnr,wire_length_um,923446
ceiba_tnr-compact,bench_cycles,31740
ceiba_tnr-compact,bench_gpixel_per_s,2.4
ceiba_tnr-compact,bench_idle_end_ns,10230.4
ceiba_tnr-compact,bench_idle_start_ns,7726.4
ceiba_tnr-compact,bench_preview_end_ns,13151.3
ceiba_tnr-compact,bench_preview_start_ns,631.4
ceiba_tnr-compact,cell_area_um2,16082
ceiba_tnr-compact,core_area_um2,62689.4
ceiba_tnr-compact,die_area_um2,64950.6
ceiba_tnr-compact,excepted_endpoints,1720
ceiba_tnr-compact,exceptions,11
ceiba_tnr-compact,hold_slack_ns,0.002677
ceiba_tnr-compact,max_delays_ns,5.9375
ceiba_tnr-compact,period_ns,0.625
ceiba_tnr-compact,pj_per_pixel,58.3534
ceiba_tnr-compact,power_mw,140.048
ceiba_tnr-compact,setup_slack_ns,0.00245
ceiba_tnr-compact,synth_cells,75182
ceiba_tnr-compact,timed_endpoints,108726
ceiba_tnr-compact,wire_length_um,925892
ceiba_tnr-rev1,bench_cycles,31668
ceiba_tnr-rev1,bench_gpixel_per_s,2.2127
ceiba_tnr-rev1,bench_idle_end_ns,11026
ceiba_tnr-rev1,bench_idle_start_ns,8314
ceiba_tnr-rev1,bench_preview_end_ns,14190.9
ceiba_tnr-rev1,bench_preview_start_ns,631.4
ceiba_tnr-rev1,cell_area_um2,15829
ceiba_tnr-rev1,core_area_um2,69966.5
ceiba_tnr-rev1,die_area_um2,72334.3
ceiba_tnr-rev1,excepted_endpoints,1716
ceiba_tnr-rev1,exceptions,11
ceiba_tnr-rev1,hold_slack_ns,0.00803
ceiba_tnr-rev1,max_delays_ns,6.01685
ceiba_tnr-rev1,period_ns,0.6779
ceiba_tnr-rev1,power_mw,283.819
ceiba_tnr-rev1,setup_slack_ns,0.019281
ceiba_tnr-rev1,synth_cells,74502
ceiba_tnr-rev1,timed_endpoints,108382
ceiba_tnr-rev1,wire_length_um,905396
ceiba_tnr-rev2,bench_cycles,31668
ceiba_tnr-rev2,bench_gpixel_per_s,2.2127
ceiba_tnr-rev2,bench_idle_end_ns,11026
ceiba_tnr-rev2,bench_idle_start_ns,8314
ceiba_tnr-rev2,bench_preview_end_ns,14190.9
ceiba_tnr-rev2,bench_preview_start_ns,631.4
ceiba_tnr-rev2,cell_area_um2,15829
ceiba_tnr-rev2,core_area_um2,69966.5
ceiba_tnr-rev2,die_area_um2,72334.3
ceiba_tnr-rev2,excepted_endpoints,1720
ceiba_tnr-rev2,exceptions,11
ceiba_tnr-rev2,hold_slack_ns,0.008097
ceiba_tnr-rev2,max_delays_ns,6.01685
ceiba_tnr-rev2,period_ns,0.6779
ceiba_tnr-rev2,power_mw,283.285
ceiba_tnr-rev2,setup_slack_ns,0.019281
ceiba_tnr-rev2,synth_cells,75127
ceiba_tnr-rev2,timed_endpoints,108398
ceiba_tnr-rev2,wire_length_um,905855
