name,figure,value
edt_sector,bench_electron_cycles,8
edt_sector,bench_latency_cycles,32
edt_sector,cell_area_um2,296968
edt_sector,core_area_um2,1.25168e+06
edt_sector,die_area_um2,1.3e+06
edt_sector,excepted_endpoints,3356
edt_sector,exceptions,17
edt_sector,hold_slack_ns,0.028091
edt_sector,max_delays_ns,8.333
edt_sector,period_ns,8.333
edt_sector,power_mw,15.387
edt_sector,setup_slack_ns,0.791524
edt_sector,synth_cells,12662
edt_sector,timed_endpoints,12157
edt_sector,wire_length_um,991537
edt_top,bench_electron_cycles,8
edt_top,bench_latency_cycles,32
edt_top,cell_area_um2,332447
edt_top,core_area_um2,6.63262e+06
edt_top,die_area_um2,6.69638e+06
edt_top,excepted_endpoints,1422
edt_top,exceptions,12
edt_top,hold_slack_ns,0.034992
edt_top,max_delays_ns,8.333
edt_top,period_ns,8.333
edt_top,power_mw,72.4529
edt_top,setup_slack_ns,0.278797
edt_top,synth_cells,18896
edt_top,timed_endpoints,10064
edt_top,wire_length_um,1.51678e+06
