source flow/settings.tcl

# deliberately wrong: signals allowed on met5, a core sized for 60% and channels of 40 um
set signal_layers {met1 met5}
set core_utilization 0.60
set sram_channel 40.0
