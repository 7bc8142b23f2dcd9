name,figure,value
azurite_bdm,bench_sustained_msym_s,21.251
azurite_bdm,cell_area_um2,863177
azurite_bdm,core_area_um2,6.28808e+06
azurite_bdm,die_area_um2,6.39603e+06
azurite_bdm,excepted_endpoints,362
azurite_bdm,exceptions,24
azurite_bdm,hold_slack_ns,0.033229
azurite_bdm,max_delays_ns,87.792
azurite_bdm,period_ns,11.764
azurite_bdm,power_mw,195.458
azurite_bdm,setup_slack_ns,0.225571
azurite_bdm,synth_cells,71524
azurite_bdm,timed_endpoints,54040
azurite_bdm,wire_length_um,4.66228e+06
