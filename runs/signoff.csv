name,figure,value
retime_engine,bench_sector_cycles,42823
retime_engine,bench_sector_samples,40000
retime_engine,cell_area_um2,341063
retime_engine,core_area_um2,2.10198e+06
retime_engine,cycles_per_sample,1.07058
retime_engine,die_area_um2,2.19435e+06
retime_engine,excepted_endpoints,4154
retime_engine,exceptions,38
retime_engine,hold_slack_ns,0.021714
retime_engine,max_delays_ns,12
retime_engine,period_ns,12
retime_engine,power_mw,63.5719
retime_engine,setup_slack_ns,1.49673
retime_engine,synth_cells,34005
retime_engine,timed_endpoints,39914
retime_engine,wire_length_um,1.55146e+06
