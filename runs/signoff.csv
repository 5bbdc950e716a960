name,figure,value
acq_tile,bench_windows_realtime,10
acq_tile,cell_area_um2,511490
acq_tile,core_area_um2,839536
acq_tile,die_area_um2,853194
acq_tile,excepted_endpoints,0
acq_tile,exceptions,2
acq_tile,hold_slack_ns,0.042942
acq_tile,period_ns,8.427
acq_tile,power_mw,31.5588
acq_tile,setup_slack_ns,0.332981
acq_tile,synth_cells,24560
acq_tile,timed_endpoints,18910
acq_tile,wire_length_um,1.14532e+06
