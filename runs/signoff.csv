level,figure,value,commit
acq_tile,verdict,PASS,91f60fd
acq_tile,checks_not_passed,none,91f60fd
acq_tile,setup_slack_ns,0.332981,91f60fd
acq_tile,hold_slack_ns,0.042942,91f60fd
acq_tile,clock_latency_ns,1.97073,91f60fd
acq_tile,clock_skew_ns,0.352223,91f60fd
acq_tile,cell_area_um2,511490,91f60fd
acq_tile,core_area_um2,839536,91f60fd
acq_tile,die_area_um2,853194,91f60fd
acq_tile,utilisation_pct,60.9254,91f60fd
acq_tile,router_violations,0,91f60fd
acq_tile,drc_violations,0,91f60fd
acq_tile,ir_drop_pct,0.110083,91f60fd
acq_tile,power_mw,31.5588,91f60fd
acq_tile,synth_cells,24560,91f60fd
acq_tile,bench_windows_realtime,10,91f60fd
acq_tile,rtl_simulation_s,17.958,91f60fd
acq_tile,lines_percent,99.0148,91f60fd
acq_tile,branches_percent,98.9011,91f60fd
acq_tile,mutants_percent,86.6667,91f60fd
acq_tile,control_mutants_percent,95,91f60fd
