name,figure,value
retime_engine,bench_sector_cycles,42823
retime_engine,bench_sector_samples,40000
retime_engine,cell_area_um2,337643
retime_engine,core_area_um2,2.10416e+06
retime_engine,cycles_per_sample,1.07058
retime_engine,die_area_um2,2.19659e+06
retime_engine,excepted_endpoints,4160
retime_engine,exceptions,40
retime_engine,hold_slack_ns,0.057839
retime_engine,max_delays_ns,12
retime_engine,period_ns,12
retime_engine,power_mw,62.7633
retime_engine,setup_slack_ns,0.881148
retime_engine,synth_cells,33888
retime_engine,timed_endpoints,39785
retime_engine,wire_length_um,1.54534e+06
