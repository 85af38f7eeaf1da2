name,figure,value
dmc,bench_idle_end_ns,228994
dmc,bench_idle_start_ns,209253
dmc,bench_load_end_ns,262744
dmc,bench_load_start_ns,231494
dmc,bench_request_cycles,8
dmc,cell_area_um2,419049
dmc,core_area_um2,3.30989e+06
dmc,die_area_um2,3.38685e+06
dmc,excepted_endpoints,7474
dmc,exceptions,32
dmc,hold_slack_ns,0.067801
dmc,max_delays_ns,68.5
dmc,period_ns,12.5
dmc,power_mw,51.8771
dmc,setup_slack_ns,1.34618
dmc,synth_cells,30765
dmc,timed_endpoints,33142
dmc,wire_length_um,2.89742e+06
