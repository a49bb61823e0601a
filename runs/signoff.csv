name,figure,value
edt_sector,bench_electron_cycles,8
edt_sector,bench_latency_cycles,32
edt_sector,cell_area_um2,298550
edt_sector,core_area_um2,1.25157e+06
edt_sector,die_area_um2,1.29959e+06
edt_sector,excepted_endpoints,818
edt_sector,exceptions,16
edt_sector,hold_slack_ns,0.04028
edt_sector,max_delays_ns,8.333
edt_sector,period_ns,8.333
edt_sector,power_mw,15.0454
edt_sector,setup_slack_ns,0.785668
edt_sector,synth_cells,12662
edt_sector,timed_endpoints,12154
edt_sector,wire_length_um,959578
edt_top,bench_electron_cycles,8
edt_top,bench_latency_cycles,32
edt_top,cell_area_um2,381715
edt_top,core_area_um2,6.72634e+06
edt_top,die_area_um2,6.79061e+06
edt_top,excepted_endpoints,198
edt_top,exceptions,10
edt_top,hold_slack_ns,0.032776
edt_top,max_delays_ns,8.333
edt_top,period_ns,8.333
edt_top,power_mw,72.728
edt_top,setup_slack_ns,0.201289
edt_top,synth_cells,18800
edt_top,timed_endpoints,10124
edt_top,wire_length_um,1.91092e+06
edt_top_eco,bench_electron_cycles,8
edt_top_eco,bench_latency_cycles,32
edt_top_eco,cell_area_um2,353153
edt_top_eco,core_area_um2,6.72634e+06
edt_top_eco,die_area_um2,6.79061e+06
edt_top_eco,excepted_endpoints,200
edt_top_eco,exceptions,10
edt_top_eco,hold_slack_ns,0.044201
edt_top_eco,max_delays_ns,8.333
edt_top_eco,period_ns,8.333
edt_top_eco,power_mw,71.8585
edt_top_eco,setup_slack_ns,0.227132
edt_top_eco,synth_cells,18891
edt_top_eco,timed_endpoints,10151
edt_top_eco,wire_length_um,1.75013e+06
