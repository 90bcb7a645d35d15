# CLOCK TREE
# The tree builder trades skew for slack unless it is given a bound, and the
# port registers must stay within 30 ps of the mean arrival.
set cts_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# ECO HOLD REPAIR
# Without -hold_missed_only the repair also keeps hold slack in hand at ends that meet the margin.
if {[info exists eco_hold_padding] && !$eco_hold_padding} {
  set eco_hold_options [list -hold_missed_only]
}
