name,figure,value
azurite_bdm,bench_sustained_msym_s,21.251
azurite_bdm,cell_area_um2,790250
azurite_bdm,core_area_um2,6.27349e+06
azurite_bdm,die_area_um2,6.3813e+06
azurite_bdm,excepted_endpoints,354
azurite_bdm,exceptions,24
azurite_bdm,hold_slack_ns,-0.289635
azurite_bdm,max_delays_ns,87.792
azurite_bdm,period_ns,11.764
azurite_bdm,power_mw,190.422
azurite_bdm,setup_slack_ns,-0.364631
azurite_bdm,synth_cells,69227
azurite_bdm,timed_endpoints,54120
azurite_bdm,wire_length_um,4.39245e+06
