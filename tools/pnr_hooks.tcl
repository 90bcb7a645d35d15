# CLOCK TREE
# The tree builder trades skew for slack unless it is given a bound, and the
# port registers must stay within 30 ps of the mean arrival.
set cts_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
