name,figure,value
delano_amc,bench_cycles,11361
delano_amc,bench_flushes_per_kcycle,998.5
delano_amc,bench_idle_end_ns,12121
delano_amc,bench_idle_start_ns,11695
delano_amc,bench_requests_per_kcycle,998.8
delano_amc,cell_area_um2,6685.56
delano_amc,core_area_um2,34644.9
delano_amc,die_area_um2,36317
delano_amc,excepted_endpoints,201
delano_amc,exceptions,17
delano_amc,hold_slack_ns,0.000959
delano_amc,max_delays_ns,1.067
delano_amc,period_ns,1.067
delano_amc,power_mw,34.9651
delano_amc,setup_slack_ns,0.018065
delano_amc,synth_cells,42879
delano_amc,timed_endpoints,50947
delano_amc,wire_length_um,421334
