# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# straps: layer width spacing pitch offset
set core_straps {
    M5 0.12 0.072 5.4 0.3
    M6 0.288 0.096 5.4 0.513
    M7 0.544 0.096 21.6 4.0
    M8 1.6 1.0 10.8 2.0
    M9 1.6 1.0 10.8 2.0
}
set macro_strap {M5 0.12 0.072 2.16 0.6}
set supply_pin_layers {M8 M9}

# via cut pitches that the DRC deck accepts above M6
set cut_pitch(M6_M7) {0.078 0.078}
set cut_pitch(M7_M8) {0.078 0.078}
set cut_pitch(M8_M9) {0.114 0.114}
