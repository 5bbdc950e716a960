name,figure,value
acq_tile,bench_windows_realtime,10
acq_tile,cell_area_um2,511470
acq_tile,core_area_um2,839536
acq_tile,die_area_um2,853194
acq_tile,excepted_endpoints,0
acq_tile,exceptions,2
acq_tile,hold_slack_ns,0.038234
acq_tile,period_ns,8.427
acq_tile,power_mw,31.5574
acq_tile,setup_slack_ns,0.321881
acq_tile,synth_cells,24560
acq_tile,timed_endpoints,18910
acq_tile,wire_length_um,1.14538e+06
acq_top,bench_windows_realtime,10
acq_top,cell_area_um2,1.3257e+06
acq_top,core_area_um2,8.12197e+06
acq_top,die_area_um2,8.28738e+06
acq_top,excepted_endpoints,932
acq_top,exceptions,10
acq_top,hold_slack_ns,0.015751
acq_top,max_delays_ns,61.76
acq_top,period_ns,8.427
acq_top,power_mw,187.529
acq_top,setup_slack_ns,0.141237
acq_top,synth_cells,36231
acq_top,timed_endpoints,56498
acq_top,wire_length_um,4.24036e+06
