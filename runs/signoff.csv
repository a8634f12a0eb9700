name,figure,value
pie_tile,bench_tone_cycles,1024
pie_tile,cell_area_um2,2841.34
pie_tile,core_area_um2,4262.26
pie_tile,die_area_um2,4548.96
pie_tile,excepted_endpoints,0
pie_tile,exceptions,2
pie_tile,hold_slack_ns,0.005922
pie_tile,period_ns,0.88889
pie_tile,power_mw,7.0861
pie_tile,setup_slack_ns,0.032311
pie_tile,synth_cells,15465
pie_tile,timed_endpoints,13368
pie_tile,wire_length_um,93131.4
