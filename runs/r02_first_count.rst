First whole synthesis and queue depth
=====================================

The first synthesis of the whole RTL (flat, SS, LVT, RVT and SLVT, effort
high, registers kept) counted the cells that set QUEUE_DEPTH::

  [FLOW-040] 55019 cells, 10236 of them registers, area 9828.8; the clock of
  1250 ps is met with 1 ps to spare, by an estimate of the layout

That is above the planned 50,000 cells, so the depth comes down toward 48 as
the specification's sizing rule says. The queue costs about 390 cells an
entry (row, bank, deadline and age compares). Counts at both ends of the
range, from the same RTL with bug fixes of the first bench runs:

===========  =======  =========  ============
QUEUE_DEPTH  cells    registers  estimate
===========  =======  =========  ============
64           59,878   10,501     -65 ps
48           53,446   9,316      +3 ps
===========  =======  =========  ============

We set QUEUE_DEPTH to 48, the value in the range nearest 50,000 cells. The
64-entry build missed on the reset path to the NoC ready outputs, which was
then fixed by a reset synchronizer for each port. The official synthesis of
the committed RTL at depth 48 gives 50,451 cells (SLVT 5.5%)::

  [FLOW-040] 50451 cells, 9352 of them registers, area 9214.4; the clock of
  1250 ps is met with 0 ps to spare

Settings that were tried on the first full RTL:

==============================================  ======  ==========  =====
settings                                         cells   estimate    SLVT
==============================================  ======  ==========  =====
medium effort                                    57,815  -54 ps      16.0%
high effort                                      54,414  +2 ps       9.4%
high effort, 10% late cell derate in the build   55,019  +1 ps       11.2%
==============================================  ======  ==========  =====

The last is kept. Whether the extra build derate helps after layout was not
compared.
