# Setup repair of the ECO swaps threshold flavors in place, so that no cell
# of release 1.3 changes its footprint or moves. The margin keeps the paths
# through the new pass logic clear of the extraction's spread against
# sign-off (release 1.3: 35.6 ps here, 39.3 ps at sign-off).
set eco_setup_margin 25
set eco_setup_moves vt_swap
