name,figure,value
pie_tile,bench_config_commits,38
pie_tile,bench_config_words,72
pie_tile,bench_tone_cycles,1024
pie_tile,cell_area_um2,2748.56
pie_tile,core_area_um2,4262.26
pie_tile,die_area_um2,4548.96
pie_tile,excepted_endpoints,0
pie_tile,exceptions,2
pie_tile,hold_slack_ns,0.008741
pie_tile,period_ns,0.88889
pie_tile,power_mw,6.16168
pie_tile,setup_slack_ns,0.046518
pie_tile,synth_cells,14675
pie_tile,timed_endpoints,13394
pie_tile,wire_length_um,93576.1
pie_tile_1250,bench_config_commits,38
pie_tile_1250,bench_config_words,72
pie_tile_1250,bench_tone_cycles,1024
pie_tile_1250,cell_area_um2,2728.41
pie_tile_1250,core_area_um2,4262.26
pie_tile_1250,die_area_um2,4548.96
pie_tile_1250,excepted_endpoints,0
pie_tile_1250,exceptions,2
pie_tile_1250,hold_slack_ns,0.008524
pie_tile_1250,period_ns,0.8
pie_tile_1250,power_mw,6.80318
pie_tile_1250,setup_slack_ns,0.03114
pie_tile_1250,synth_cells,14628
pie_tile_1250,timed_endpoints,13394
pie_tile_1250,wire_length_um,92320.5
pie_top,bench_config_commits,38
pie_top,bench_config_words,72
pie_top,bench_tone_cycles,1024
pie_top,cell_area_um2,2588.56
pie_top,core_area_um2,60636.9
pie_top,die_area_um2,62828.6
pie_top,excepted_endpoints,1944
pie_top,exceptions,14
pie_top,hold_slack_ns,0.008264
pie_top,max_delays_ns,10.8889
pie_top,period_ns,0.88889
pie_top,power_mw,105.743
pie_top,setup_slack_ns,0.076445
pie_top,synth_cells,13046
pie_top,timed_endpoints,17266
pie_top,wire_length_um,320806
pie_top_1250,bench_config_commits,38
pie_top_1250,bench_config_words,72
pie_top_1250,bench_tone_cycles,1024
pie_top_1250,cell_area_um2,2618.36
pie_top_1250,core_area_um2,60636.9
pie_top_1250,die_area_um2,62828.6
pie_top_1250,excepted_endpoints,1912
pie_top_1250,exceptions,14
pie_top_1250,hold_slack_ns,0.006473
pie_top_1250,max_delays_ns,10.8
pie_top_1250,period_ns,0.8
pie_top_1250,power_mw,117.066
pie_top_1250,setup_slack_ns,0.057918
pie_top_1250,synth_cells,13332
pie_top_1250,timed_endpoints,17266
pie_top_1250,wire_length_um,322083
