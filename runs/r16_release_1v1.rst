Release 1.1: clean rebuild of both releases, release run and CI
===============================================================

Two fresh clones with an empty build folder started at 20:31 and 20:47 from
commit 9cf6ffb. Both were moved forward to commit 9ba46b6 (tag ``1.1``)
before their release 1.1 sign-off runs read ``runs/signoff.csv``, since that
commit adds the 1.1 rows written by the run of ``r15_eco_release_1v1.rst``
and changes no input of the build. A third clone ran CI, and a fourth ran CI
again on commit fb83fb8. They shared the machine with each other, at a load
average up to about 22 on the 15 cores.

make signoff
------------

``make signoff`` rebuilt the 1.0 netlist and layout (the flow's stages took
5 minutes), the patched RTL, the functional patch and the ECO's layout (69 s),
and signed off release 1.0 first::

  SIGNOFF PASS macrame_msch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed, so every main figure lies within 2% of the 1.0 rows of
``runs/signoff.csv``. Every own check of 1.0 then passed on the same build:
scan shift (16 chains, 9,701 bits), the four-state check and its bad case,
SLVT share (6.06% and 3.99%), floorplan rules (23,225 checks), the grid
comparison and its bad case, IR at 1.25 times peak power (1.89% and 1.50% in
case a, 1.70% and 1.46% in case b), the views check and its bad case, and the
clock report (27 figures within their bars) and its bad case.

It then signed off release 1.1 on the ECO's layout of the same clean build::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS macrame_msch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of 1.1 passed: SLVT share (5.43% and 3.99%), floorplan
rules (240,577 checks, the ``cfg_clk`` chain at 575 flops), the grid
comparison with the 1.0 floorplan and its bad case, the four-state check on
the patched RTL, IR at 1.25 times peak power (1.89% and 1.50% in case a,
1.70% and 1.46% in case b), scan shift (16 chains, 9,693 bits), the views
check and the clock report. The whole ``make signoff`` took 2 hours and 40
minutes and ended with exit status 0.

Release run
-----------

On the second clone, ``make eco-all`` and then ``signoff run
signoff/macrame_msch_eco.toml --release`` (65 minutes) gave::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS macrame_msch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the recorded run (setup +38.2 ps, hold +10.1 ps,
80 cells added, none moved, 33.23 mW).

CI
--

``bash .ci/run`` in an empty environment passed all 13 steps on both
commits. The release 1.1 lane (its bench in the sign-off command and the
three mutant cases) ran beside the 1.0 bench group, which set the length
with its coverage check:

=====================  ==========================  ==========================
figure                 commit 9cf6ffb (tag 1.1)    commit fb83fb8 (faster
                                                   bench, ``r17``)
=====================  ==========================  ==========================
steps passed           13 of 13                    13 of 13
total                  5,006 s (83 min)            3,393 s (57 min)
release 1.1 lane       854 s and 23 s              478 s and 13 s
load on the machine    about 22                    about 3 to 10
=====================  ==========================  ==========================

1.0 took 71 minutes in ``r12_clean_rebuild_and_release.rst``, so with the
bench of fb83fb8 the third lane leaves CI shorter than it was.
