name,figure,value
pie_tile,bench_config_commits,38
pie_tile,bench_config_words,72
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
pie_top,bench_config_commits,38
pie_top,bench_config_words,72
pie_top,bench_tone_cycles,1024
pie_top,cell_area_um2,2403.56
pie_top,core_area_um2,60636.9
pie_top,die_area_um2,62828.6
pie_top,excepted_endpoints,1944
pie_top,exceptions,14
pie_top,hold_slack_ns,0.007803
pie_top,max_delays_ns,10.8889
pie_top,period_ns,0.88889
pie_top,power_mw,113.981
pie_top,setup_slack_ns,0.059384
pie_top,synth_cells,11942
pie_top,timed_endpoints,16586
pie_top,wire_length_um,317228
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
