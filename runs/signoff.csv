name,figure,value
pe,bench_cycles,29559
pe,bench_cycles_per_sample,4
pe,cell_area_um2,109006
pe,core_area_um2,247666
pe,die_area_um2,267160
pe,excepted_endpoints,1394
pe,exceptions,7
pe,hold_slack_ns,0.044506
pe,max_delays_ns,3
pe,period_ns,8.333
pe,power_mw,8.16118
pe,setup_slack_ns,0.069331
pe,synth_cells,4627
pe,timed_endpoints,4441
pe,wire_length_um,290124
rodingite,bench_cycles,29559
rodingite,bench_cycles_per_sample,4
rodingite,cell_area_um2,350410
rodingite,core_area_um2,4.31413e+06
rodingite,die_area_um2,7.7284e+06
rodingite,excepted_endpoints,1564
rodingite,exceptions,17
rodingite,hold_slack_ns,0.120475
rodingite,max_delays_ns,8
rodingite,multicycles,18
rodingite,period_ns,8.333
rodingite,power_mw,122.835
rodingite,setup_slack_ns,0.115523
rodingite,synth_cells,7611
rodingite,timed_endpoints,12333
rodingite,wire_length_um,2.05698e+06
