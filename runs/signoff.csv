name,figure,value
azurite_bdm,bench_sustained_msym_s,21.251
azurite_bdm,cell_area_um2,863663
azurite_bdm,core_area_um2,6.28808e+06
azurite_bdm,die_area_um2,6.39603e+06
azurite_bdm,excepted_endpoints,364
azurite_bdm,exceptions,24
azurite_bdm,hold_slack_ns,0.060514
azurite_bdm,max_delays_ns,87.792
azurite_bdm,period_ns,11.764
azurite_bdm,power_mw,195.379
azurite_bdm,setup_slack_ns,0.278617
azurite_bdm,synth_cells,71524
azurite_bdm,timed_endpoints,54041
azurite_bdm,wire_length_um,4.67515e+06
