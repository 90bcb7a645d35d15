source g7500/flow/settings.tcl

# CLOCK TREE
# The leaves aim at 60 ps of slew at SS, 46 ps at TT against the kit's 60 ps, so that each leaf buffer
# drives more registers and the tree has fewer and smaller leaves.
set clock_max_slew 60

# SETUP REPAIR
# The ECO stage repairs setup to 90 ps, in place of the grade's 60 ps, by threshold swaps and then by sizing,
# which the floorplan rules' starting utilization does not count. The mends' logic left 34 endpoints of the
# queue's rescan and starvation pick between 60 and 64 ps, below the cheapest one-gate insertion from the
# spares around them (64.8 to 86.4 ps), so a metal fix there would not fit; 90 ps lies above the dearest of
# those insertions, and threshold swaps alone reached only 51.6 ps.
set eco_setup_margin 90
set eco_setup_moves {vt_swap size}

# POWER RECOVERY
# After the ECO stage's repairs, cells with setup slack beyond 90 ps give it up for power. 90 ps lies above
# the dearest of 2.1's cheapest one-gate insertions (85.1 ps), so that no endpoint that a metal fix could
# still take falls below what one spare gate costs.
set eco_recover_power 100
set eco_recover_margin 90
