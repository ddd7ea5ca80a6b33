# global routing
set route_adjustment 0.25

# Fill, largest first, in each threshold flavor, since the placer fills a
# gap with the flavor of its neighbours. Decaps go in before detailed
# routing, so that the router sees their metal.
set fill_cells {}
foreach flavor {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavor
    }
}

# detailed routing
set route_iterations 64

# hold repair on the extracted routed layout, in ps: a little over release
# 1.1's least sign-off hold slack of 8.7 ps, since sign-off extracts afresh
set eco_hold_margin(func) 9.5
set eco_hold_margin(shift) 9.5
