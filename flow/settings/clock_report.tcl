# limits at every corner and mode; insertion targets are those of the tree,
# and hold at the slow corner alone
set insertion_corner SS
set insertion_tolerance 0.10
set max_skew 80
set max_crossing_spread 80
set max_clock_slew 60
