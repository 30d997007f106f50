set supply_pin_layer M6
set rails {width 0.018 pitch 0.54}
# M5 straps at half the release's pitch: at 1 GHz the tile's static drop read 0.53% on VDD and 0.55% on VSS
# against its 0.5%, worst at the clock's root buffer in the M6 corridor, where only the M5 straps carry the
# supply from the M6 straps outside the corridor (run record "Speed grade at 1 GHz, closure")
set straps {
    M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
