# ECO
# The routed grade is repaired to 60 ps of setup by threshold swaps alone, which cost no area, so that the
# cones closest to the period get SLVT and every other cell keeps the threshold that synthesis gave it.
set eco_setup_margin 60
set eco_setup_moves {vt_swap}
