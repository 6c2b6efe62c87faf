name,figure,value
pe,bench_cycles,29559
pe,bench_cycles_per_sample,4
pe,cell_area_um2,106961
pe,core_area_um2,247666
pe,die_area_um2,267160
pe,excepted_endpoints,1394
pe,exceptions,7
pe,hold_slack_ns,0.042273
pe,max_delays_ns,3
pe,period_ns,8.333
pe,power_mw,8.02232
pe,setup_slack_ns,0.084682
pe,synth_cells,4627
pe,timed_endpoints,4441
pe,wire_length_um,288584
rodingite,bench_cycles,29559
rodingite,bench_cycles_per_sample,4
rodingite,cell_area_um2,348954
rodingite,core_area_um2,4.31413e+06
rodingite,die_area_um2,7.7284e+06
rodingite,excepted_endpoints,1540
rodingite,exceptions,17
rodingite,hold_slack_ns,0.176048
rodingite,max_delays_ns,8
rodingite,multicycles,18
rodingite,period_ns,8.333
rodingite,power_mw,122.439
rodingite,setup_slack_ns,0.269245
rodingite,synth_cells,7616
rodingite,timed_endpoints,12306
rodingite,wire_length_um,2.05227e+06
