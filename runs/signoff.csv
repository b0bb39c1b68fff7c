name,figure,value
delano_amc,bench_cycles,10893
delano_amc,bench_flushes_per_kcycle,999.2
delano_amc,bench_idle_end_ns,11622
delano_amc,bench_idle_start_ns,11195
delano_amc,bench_requests_per_kcycle,999.5
delano_amc,cell_area_um2,7540.66
delano_amc,core_area_um2,34700.4
delano_amc,die_area_um2,36374.2
delano_amc,excepted_endpoints,200
delano_amc,exceptions,16
delano_amc,hold_slack_ns,-0.053213
delano_amc,max_delays_ns,1.067
delano_amc,period_ns,1.067
delano_amc,power_mw,35.8767
delano_amc,setup_slack_ns,-1.94516
delano_amc,synth_cells,45690
delano_amc,timed_endpoints,56659
delano_amc,wire_length_um,427712
