set supply_pin_layer M7
