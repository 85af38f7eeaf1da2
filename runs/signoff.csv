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
dmc13,bench_idle_end_ns,229356
dmc13,bench_idle_start_ns,209613
dmc13,bench_load_end_ns,263106
dmc13,bench_load_start_ns,231856
dmc13,bench_request_cycles,8
dmc13,cell_area_um2,413761
dmc13,core_area_um2,3.30989e+06
dmc13,die_area_um2,3.38685e+06
dmc13,excepted_endpoints,8160
dmc13,exceptions,32
dmc13,hold_slack_ns,0.074921
dmc13,max_delays_ns,68.5
dmc13,period_ns,12.5
dmc13,power_mw,51.7501
dmc13,setup_slack_ns,0.299504
dmc13,synth_cells,30939
dmc13,timed_endpoints,33978
dmc13,wire_length_um,2.87304e+06
dmc400,bench_idle_end_ns,185785
dmc400,bench_idle_start_ns,169993
dmc400,bench_load_end_ns,212785
dmc400,bench_load_start_ns,187785
dmc400,bench_request_cycles,8
dmc400,cell_area_um2,422030
dmc400,core_area_um2,3.30989e+06
dmc400,die_area_um2,3.38685e+06
dmc400,excepted_endpoints,7268
dmc400,exceptions,32
dmc400,hold_slack_ns,0.089479
dmc400,max_delays_ns,63.5
dmc400,period_ns,10
dmc400,power_mw,65.2929
dmc400,setup_slack_ns,0.415848
dmc400,synth_cells,30874
dmc400,timed_endpoints,34589
dmc400,wire_length_um,2.81145e+06
dmc_eco1,bench_idle_end_ns,229356
dmc_eco1,bench_idle_start_ns,209613
dmc_eco1,bench_load_end_ns,263106
dmc_eco1,bench_load_start_ns,231856
dmc_eco1,bench_request_cycles,8
dmc_eco1,cell_area_um2,428576
dmc_eco1,core_area_um2,3.30989e+06
dmc_eco1,die_area_um2,3.38685e+06
dmc_eco1,excepted_endpoints,7740
dmc_eco1,exceptions,32
dmc_eco1,hold_slack_ns,0.083219
dmc_eco1,max_delays_ns,68.5
dmc_eco1,period_ns,12.5
dmc_eco1,power_mw,52.1283
dmc_eco1,setup_slack_ns,0.956924
dmc_eco1,synth_cells,31458
dmc_eco1,timed_endpoints,33608
dmc_eco1,wire_length_um,3.00738e+06
dmc_eco2,bench_idle_end_ns,229356
dmc_eco2,bench_idle_start_ns,209613
dmc_eco2,bench_load_end_ns,263106
dmc_eco2,bench_load_start_ns,231856
dmc_eco2,bench_request_cycles,8
dmc_eco2,cell_area_um2,428576
dmc_eco2,core_area_um2,3.30989e+06
dmc_eco2,die_area_um2,3.38685e+06
dmc_eco2,excepted_endpoints,7744
dmc_eco2,exceptions,32
dmc_eco2,hold_slack_ns,0.084193
dmc_eco2,max_delays_ns,68.5
dmc_eco2,period_ns,12.5
dmc_eco2,power_mw,52.1289
dmc_eco2,setup_slack_ns,0.954951
dmc_eco2,synth_cells,31174
dmc_eco2,timed_endpoints,33608
dmc_eco2,wire_length_um,3.00993e+06
