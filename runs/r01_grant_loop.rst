Grant loop synthesis at SS
==========================

The select and the bank tracker were synthesized together at SS (LVT, RVT
and SLVT, 1250 ps, same polarity, 4 threads) before the other units, to
check that the grant loop closes in one cycle on 64 bank candidates.

The first build missed by 122 ps by the synthesis layout estimate::

  [FLOW-040] 21181 cells, 1929 of them registers, area 2091.0; the clock of
  1250 ps is missed by 122 ps
  [FLOW-046] the latest path runs from u_select.last_write to
  u_tracker.ccd_wait[14]

The column spacing counters were loaded in the same cycle as the grant, so
the whole key, pick and tracker update sat in one path. We changed the loop:

* the counters load one edge after the grant, from the grant register;
* "a column was granted" is decided from the top key level ahead of the
  round robin, and blocks the next cycle's columns as a whole;
* the per-bank masks use the picked bank;
* the grant enable is gated after the pick;
* the key levels are masked per candidate in place of a suffix OR.

================  ======  =========  ========
build             cells   registers  estimate
================  ======  =========  ========
first             21,181  1,929      -122 ps
restructured      20,391  2,100      0 ps
================  ======  =========  ========

The deepest path of the restructured loop runs from the tracker's bank state
to the grant register's entry field through 33 cells. The readiness
endpoints are not among the 60 worst paths. The estimate is not a layout, so
placed timing decided the loop (see the placement and sign-off records).
