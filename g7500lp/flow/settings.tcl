source g7500/flow/settings.tcl

# CLOCK TREE
# The leaves aim at 60 ps of slew at SS, 46 ps at TT against the kit's 60 ps, so that each leaf buffer
# drives more registers and the tree has fewer and smaller leaves.
set clock_max_slew 60

# POWER RECOVERY
# After the ECO stage's repairs, cells with setup slack beyond 90 ps give it up for power. 90 ps lies above
# the dearest of 2.1's cheapest one-gate insertions (85.1 ps), so that no endpoint that a metal fix could
# still take falls below what one spare gate costs.
set eco_recover_power 100
set eco_recover_margin 90
