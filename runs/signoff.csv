name,figure,value
novara_rpl,bench_cycles,3473
novara_rpl,bench_fill_to_reissue_cycles,4
novara_rpl,bench_miss_to_cancel_cycles,3
novara_rpl,bench_pick_per_cycle,4
novara_rpl,bench_reissue_per_cycle,2
novara_rpl,bench_thread_reissue_per_cycle,2
novara_rpl,cell_area_um2,13669.5
novara_rpl,core_area_um2,33650.2
novara_rpl,die_area_um2,33650.2
novara_rpl,die_aspect_ratio,1.49982
novara_rpl,excepted_endpoints,104
novara_rpl,exceptions,14
novara_rpl,hold_slack_ns,0.015508
novara_rpl,max_delays_ns,1.176
novara_rpl,period_ns,1.176
novara_rpl,power_mw,38.9661
novara_rpl,setup_slack_ns,0.050081
novara_rpl,synth_cells,80914
novara_rpl,timed_endpoints,44586
novara_rpl,wire_length_um,1.16434e+06
