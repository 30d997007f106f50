set core_utilization 0.65
set core_aspect 1.5
set corridor_layer M6
set corridor_share 0.25
set pin_layer M4
set signal_layers M2-M7
