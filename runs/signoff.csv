name,figure,value
azurite_bdm,bench_sustained_msym_s,21.251
azurite_bdm,cell_area_um2,809319
azurite_bdm,core_area_um2,6.26474e+06
azurite_bdm,die_area_um2,6.37246e+06
azurite_bdm,excepted_endpoints,396
azurite_bdm,exceptions,24
azurite_bdm,hold_slack_ns,0.007994
azurite_bdm,max_delays_ns,87.792
azurite_bdm,period_ns,11.764
azurite_bdm,power_mw,193.227
azurite_bdm,setup_slack_ns,-0.015108
azurite_bdm,synth_cells,68569
azurite_bdm,timed_endpoints,53969
azurite_bdm,wire_length_um,4.46676e+06
