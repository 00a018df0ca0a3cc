name,figure,value
retime_engine,bench_sector_cycles,42823
retime_engine,bench_sector_samples,40000
retime_engine,cell_area_um2,339019
retime_engine,core_area_um2,2.10198e+06
retime_engine,cycles_per_sample,1.07058
retime_engine,die_area_um2,2.19435e+06
retime_engine,excepted_endpoints,4142
retime_engine,exceptions,38
retime_engine,hold_slack_ns,0.061923
retime_engine,max_delays_ns,12
retime_engine,period_ns,12
retime_engine,power_mw,64.8424
retime_engine,setup_slack_ns,-0.05346
retime_engine,synth_cells,34005
retime_engine,timed_endpoints,40358
retime_engine,wire_length_um,1.54122e+06
