name,figure,value
dmc,bench_idle_end_ns,229194
dmc,bench_idle_start_ns,209453
dmc,bench_load_end_ns,262944
dmc,bench_load_start_ns,231694
dmc,bench_request_cycles,8
dmc,cell_area_um2,527647
dmc,core_area_um2,3.30989e+06
dmc,die_area_um2,3.38685e+06
dmc,excepted_endpoints,7478
dmc,exceptions,32
dmc,hold_slack_ns,0.113213
dmc,max_delays_ns,68.5
dmc,period_ns,12.5
dmc,power_mw,52.9711
dmc,setup_slack_ns,0.591379
dmc,synth_cells,35567
dmc,timed_endpoints,34912
dmc,wire_length_um,3.22715e+06
