name,figure,value
novara_rpl,bench_cycles,3481
novara_rpl,bench_fill_to_reissue_cycles,4
novara_rpl,bench_miss_to_cancel_cycles,3
novara_rpl,bench_pick_per_cycle,4
novara_rpl,bench_reissue_per_cycle,2
novara_rpl,bench_thread_reissue_per_cycle,2
novara_rpl,cell_area_um2,14361.9
novara_rpl,core_area_um2,34952.6
novara_rpl,die_area_um2,34952.6
novara_rpl,die_aspect_ratio,1.5
novara_rpl,excepted_endpoints,126
novara_rpl,exceptions,16
novara_rpl,hold_slack_ns,0.016022
novara_rpl,max_delays_ns,1.371
novara_rpl,period_ns,1.176
novara_rpl,power_mw,40.3276
novara_rpl,setup_slack_ns,0.072646
novara_rpl,synth_cells,85139
novara_rpl,timed_endpoints,44038
novara_rpl,wire_length_um,1.26e+06
novara_rpl_950,bench_cycles,3484
novara_rpl_950,bench_fill_to_reissue_cycles,4
novara_rpl_950,bench_miss_to_cancel_cycles,3
novara_rpl_950,bench_pick_per_cycle,4
novara_rpl_950,bench_reissue_per_cycle,2
novara_rpl_950,bench_thread_reissue_per_cycle,2
novara_rpl_950,cell_area_um2,14361.9
novara_rpl_950,core_area_um2,34952.6
novara_rpl_950,die_area_um2,34952.6
novara_rpl_950,die_aspect_ratio,1.5
novara_rpl_950,excepted_endpoints,126
novara_rpl_950,exceptions,16
novara_rpl_950,hold_slack_ns,0.016022
novara_rpl_950,max_delays_ns,1.247
novara_rpl_950,period_ns,1.052
novara_rpl_950,power_mw,42.075
novara_rpl_950,setup_slack_ns,0.010551
novara_rpl_950,synth_cells,85139
novara_rpl_950,timed_endpoints,44038
novara_rpl_950,wire_length_um,1.26e+06
