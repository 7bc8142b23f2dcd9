name,figure,value
azurite_bdm,bench_sustained_msym_s,21.251
azurite_bdm,cell_area_um2,841721
azurite_bdm,core_area_um2,6.26085e+06
azurite_bdm,die_area_um2,6.36853e+06
azurite_bdm,excepted_endpoints,364
azurite_bdm,exceptions,24
azurite_bdm,hold_slack_ns,0.066776
azurite_bdm,max_delays_ns,87.792
azurite_bdm,period_ns,11.764
azurite_bdm,power_mw,194.702
azurite_bdm,setup_slack_ns,0.174536
azurite_bdm,synth_cells,68731
azurite_bdm,timed_endpoints,53953
azurite_bdm,wire_length_um,4.49012e+06
