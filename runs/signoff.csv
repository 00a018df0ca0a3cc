name,figure,value
retime_engine,bench_sector_cycles,42823
retime_engine,bench_sector_samples,40000
retime_engine,cell_area_um2,344415
retime_engine,core_area_um2,2.1096e+06
retime_engine,cycles_per_sample,1.07058
retime_engine,die_area_um2,2.20221e+06
retime_engine,excepted_endpoints,4584
retime_engine,exceptions,48
retime_engine,hold_slack_ns,0.042612
retime_engine,max_delays_ns,12
retime_engine,period_ns,12
retime_engine,power_mw,63.8022
retime_engine,setup_slack_ns,0.580668
retime_engine,synth_cells,34156
retime_engine,timed_endpoints,40393
retime_engine,wire_length_um,1.56485e+06
