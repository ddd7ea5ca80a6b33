# global placement
set place_density 0.62
set cell_padding 1
set tie_separation 0

# placement repair
set setup_margin 0

# congestion estimate after placement
set route_adjustment 0.25

# drop estimate; the platform leaves M8 and M9 without resistance, so they
# get the extraction rules' values
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3
