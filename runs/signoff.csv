name,figure,value
pie_tile,bench_tone_cycles,1024
pie_tile,cell_area_um2,2813.37
pie_tile,core_area_um2,4262.26
pie_tile,die_area_um2,4548.96
pie_tile,excepted_endpoints,0
pie_tile,exceptions,2
pie_tile,hold_slack_ns,0.008566
pie_tile,period_ns,0.88889
pie_tile,power_mw,7.20554
pie_tile,setup_slack_ns,0.042927
pie_tile,synth_cells,15465
pie_tile,timed_endpoints,13368
pie_tile,wire_length_um,96602.6
pie_tile_1250,bench_config_commits,38
pie_tile_1250,bench_config_words,72
pie_tile_1250,bench_tone_cycles,1024
pie_tile_1250,cell_area_um2,2810.47
pie_tile_1250,core_area_um2,4262.26
pie_tile_1250,die_area_um2,4548.96
pie_tile_1250,excepted_endpoints,0
pie_tile_1250,exceptions,2
pie_tile_1250,hold_slack_ns,0.008778
pie_tile_1250,period_ns,0.8
pie_tile_1250,power_mw,7.90564
pie_tile_1250,setup_slack_ns,0.038862
pie_tile_1250,synth_cells,15479
pie_tile_1250,timed_endpoints,13368
pie_tile_1250,wire_length_um,96639.5
pie_top,bench_tone_cycles,1024
pie_top,cell_area_um2,2310.33
pie_top,core_area_um2,60636.9
pie_top,die_area_um2,62828.6
pie_top,excepted_endpoints,1944
pie_top,exceptions,14
pie_top,hold_slack_ns,0.008396
pie_top,max_delays_ns,10.8889
pie_top,period_ns,0.88889
pie_top,power_mw,113.324
pie_top,setup_slack_ns,0.079677
pie_top,synth_cells,11445
pie_top,timed_endpoints,16520
pie_top,wire_length_um,289967
pie_top_1250,bench_config_commits,38
pie_top_1250,bench_config_words,72
pie_top_1250,bench_tone_cycles,1024
pie_top_1250,cell_area_um2,2418.78
pie_top_1250,core_area_um2,60636.9
pie_top_1250,die_area_um2,62828.6
pie_top_1250,excepted_endpoints,1912
pie_top_1250,exceptions,14
pie_top_1250,hold_slack_ns,0.006852
pie_top_1250,max_delays_ns,10.8
pie_top_1250,period_ns,0.8
pie_top_1250,power_mw,125.634
pie_top_1250,setup_slack_ns,0.057753
pie_top_1250,synth_cells,12065
pie_top_1250,timed_endpoints,16586
pie_top_1250,wire_length_um,311603
pie_top_eco1,bench_config_commits,38
pie_top_eco1,bench_tone_cycles,1024
pie_top_eco1,cell_area_um2,2322.17
pie_top_eco1,core_area_um2,60636.9
pie_top_eco1,die_area_um2,62828.6
pie_top_eco1,excepted_endpoints,1944
pie_top_eco1,exceptions,14
pie_top_eco1,hold_slack_ns,0.007807
pie_top_eco1,max_delays_ns,10.8889
pie_top_eco1,period_ns,0.88889
pie_top_eco1,power_mw,113.345
pie_top_eco1,setup_slack_ns,0.078014
pie_top_eco1,synth_cells,11352
pie_top_eco1,timed_endpoints,16586
pie_top_eco1,wire_length_um,291654
pie_top_eco2,bench_config_commits,38
pie_top_eco2,bench_config_words,72
pie_top_eco2,bench_tone_cycles,1024
pie_top_eco2,cell_area_um2,2322.17
pie_top_eco2,core_area_um2,60636.9
pie_top_eco2,die_area_um2,62828.6
pie_top_eco2,excepted_endpoints,1944
pie_top_eco2,exceptions,14
pie_top_eco2,hold_slack_ns,0.007807
pie_top_eco2,max_delays_ns,10.8889
pie_top_eco2,period_ns,0.88889
pie_top_eco2,power_mw,113.346
pie_top_eco2,setup_slack_ns,0.053413
pie_top_eco2,synth_cells,11403
pie_top_eco2,timed_endpoints,16586
pie_top_eco2,wire_length_um,291704
