set supply_pin_layer M6
set rails {width 0.018 pitch 0.54}
set straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
