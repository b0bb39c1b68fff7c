name,figure,value
delano_amc,bench_cycles,11371
delano_amc,bench_flushes_per_kcycle,998.5
delano_amc,bench_idle_end_ns,12132
delano_amc,bench_idle_start_ns,11705
delano_amc,bench_requests_per_kcycle,998.8
delano_amc,cell_area_um2,6391.84
delano_amc,core_area_um2,33580.5
delano_amc,die_area_um2,35226.8
delano_amc,excepted_endpoints,213
delano_amc,exceptions,17
delano_amc,hold_slack_ns,0.004425
delano_amc,max_delays_ns,1.067
delano_amc,period_ns,1.067
delano_amc,power_mw,34.9287
delano_amc,setup_slack_ns,0.011257
delano_amc,synth_cells,41317
delano_amc,timed_endpoints,50950
delano_amc,wire_length_um,409588
