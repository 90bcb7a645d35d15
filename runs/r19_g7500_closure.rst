Release 2.0: closure and sign-off of the LPDDR5X-7500 grade
===========================================================

The grade starts from the baseline of ``runs/r18_g7500_baseline.rst``, which
met the grade's timing unchanged with about 40 ps to spare, its worst paths
in the ingress. This record covers the RTL changes, the layout runs that
judged them, the threshold swaps of the ECO stage, the whole sign-off run of
the grade, its own checks, the proof of function and the check that releases
1.0 and 1.1 still build as before. Unless a line names another run, figures
come from commit 2f6125d (RTL) with the settings of commit fcdb02e, built in
``build/g7500``.

RTL changes
-----------

Each change keeps every register. The bench, the module-by-module proof and
the lockstep run judged them (Proof of function below).

======================================  ================================================
change (``g7500/rtl``)                  reason
======================================  ================================================
capacity test and head fit as signs of  bucket and rate into the bucket, +37.5 and
three-operand sums in carry-save form   +38.7 ps at the baseline
room for the SRAM's next head from      the SRAM read into ``head_eligible`` became the
registers, compared with its length     worst path once the bucket was shorter
deadline stamp's late unit in           the stamp into the FIFO's write data, +41.5 ps
carry-save form                         at the baseline
rescan pointer from a parallel prefix   ``g_bank`` into ``rescan_above``, the latest
of the requests                         path of the synthesis estimate, -22.7 ps at
                                        placement in the trial ``ingress3``
======================================  ================================================

Layout runs
-----------

Each trial was judged at placement, and the chosen RTL went through routing
before the next decision. Slack is setup at SS in the layout tool's timing.

===========================  =========================  =========  =========  =========================
run                          input                      placement  routed     decision
===========================  =========================  =========  =========  =========================
baseline (r18)               1.1 RTL                    +17.9 ps   +37.5 ps   change the ingress
first change                 bucket compares only       +27.0 ps   +37.4 ps   worst path now the next
                                                                              head's eligibility
trial ``ingress3``           plus next-head room and    -22.7 ps              rescan pointer from the
                             stamp                                            grant now misses
trial ``rescan``             plus rescan prefix         +2.9 ps               bucket of port 3 at the
                                                                              front, a placement spread
trial ``derate115``          synthesis at 15% late      +20.3 ps              no gain, 4.6 um2 more;
                             derate                                           dropped
grade RTL (2f6125d)          all four changes, spent    +27.8 ps   +33.5 ps   the sums still ripple
                             sum for the room                                 where synthesis saw time
grade with swaps (fcdb02e)   ECO stage repairs setup    +27.8 ps   +60.0 ps   kept
                             to 60 ps by swaps alone               after ECO
===========================  =========================  =========  =========  =========================

The synthesis builds every sum with a carry network sized to its own timing
estimate, which sits about 45 ps above sign-off's derate. The routed layout
then shows the ripple carries of the bucket and of the eligibility compare as
the worst paths (``rate[5]`` into ``head_eligible`` of port 7 at +33.3 ps,
with 129 ps of clock-to-Q on its RVT flop). A tighter synthesis derate did
not help at placement. Threshold swaps on the routed database, which cost no
area, took those cones to faster cells: repair_timing with only the
threshold move (``g7500/flow/settings.tcl``) swapped 68 cells, upsized none
and reached +60.0 ps in the layout tool's timing::

  eco: before, setup 33.5 ps, hold 3.9 ps, 0 slew and 0 capacitance violations
  [INFO RSZ-0051] Resized 68 instances: 0 up, 0 up match, 0 down, 68 VT
  [INFO RSZ-0032] Inserted 948 hold buffers.
  eco: after, setup 60.0 ps, hold 11.9 ps, 0 slew and 0 capacitance violations

Worst paths by unit after the changes (``make g7500-unit-paths`` on the
routed layout of 2f6125d before the swaps, against the baseline):

======================================  ==========  ============
group                                   baseline    grade, RTL
                                                    changes
======================================  ==========  ============
token bucket into itself                +37.5       +58.5
rate register into the token bucket     +38.7       +58.0
ingress, other endpoints                +37.5       +33.3
SRAM inputs                             +41.5       +49.7
into the select register                +45.8       +49.6
grant loop, tracker to select register  +46.9       +54.4
grant loop, tracker to tracker          +75.8       +58.5
command queue                           +55.5       +53.3
======================================  ==========  ============

Area and utilization
--------------------

The grade's netlist has 51,988 cells and 9,384.8 um2 (release 1.1 at
1.0666 ns: 51,140 and 9,297.3 um2). Starting utilization is 52.07% of the
core by the netlist, and 52.51% by the floorplan check, which counts the
SRAM inputs' hold buffers of the floorplan stage. Both lie inside the
floorplan rules' band of 51% to 53%, so the grade keeps the 1.0 outline with
0.49 points to spare by the rule's own count. The layout tool's final
design area is 11,123 um2 with the SRAMs (62% of the core), with 948 hold
buffers from the ECO stage, and sign-off counts 8,699.6 um2 of standard
cells.

Sign-off run
------------

The whole sign-off run of the grade's configuration
(``signoff run signoff/macrame_msch_7500.toml --record``, five cores, on
commit 780bafb, beside other runs) ends in::

  SIGNOFF PASS macrame_msch_7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=51988 cell_area_um2=8699.6 power_mw=39.048 period_ns=1.0666
           setup_slack_ns=0.068672 hold_slack_ns=0.011418 timed_endpoints=49382

==================================  ==========================================
check                               result
==================================  ==========================================
setup at SS                         +68.7 ps (layout tool +59.6 ps)
hold at FF                          +11.4 ps (layout tool +11.9 ps)
hold at SS, setup at FF             +24.9 ps, +318.8 ps
testbench runs at 1.0666 ns         16 of 16 items
gate-level runs                     24 of 24 (synthesized and routed netlists)
line and branch coverage            99.65% (1,139 of 1,143), 97.60% (325 of
                                    333)
mutants caught, all / control       30 of 30, 19 of 20 (the known survivor
                                    95, the miss clear of bank 16)
equivalence, routed to netlist,     pass, pass
netlist to RTL
frozen against the 1.0 layout       8 of 8 (ports, pins, pin order, outline,
                                    supply wires on V7 to M9)
router violations, DRC, LVS         0, pass, pass
power at TT, peak workload          39.05 mW (estimate)
static IR at peak power             1.50% VDD, 1.28% VSS (estimate) (limit 2.4%)
goals                               4 of 4: 500 row-hit columns per 1,000
                                    cycles, 9 cycles to ACT, die 18,582 um2
==================================  ==========================================

Port slack by interface, from the run's timing tables (``scripts/port_slack.py
build/signoff/g7500``):

===================  ========  =======  ========  =======
interface            setup SS  hold SS  setup FF  hold FF
===================  ========  =======  ========  =======
NoC inputs           +97.5     +50.3    +330.1    +15.1
NoC outputs          +173.4    +141.6   +396.7    +62.1
issue bus outputs    +317.6    +132.5   +490.6    +58.2
DFI inputs           +181.2    +81.3    +335.7    +31.6
DFI outputs          +229.5    +139.9   +368.7    +66.0
AXI4-Lite inputs     +335.9    +44.9    +762.6    +14.8
AXI4-Lite outputs    +695.7    +135.1   +917.9    +59.0
===================  ========  =======  ========  =======

Own checks on the grade's layout
--------------------------------

All pass on the layout of commit fcdb02e, each with its bad case where it has
one:

==================================  ==========================================
check                               result
==================================  ==========================================
SLVT share (``g7500-slvt``,         10.32% synthesized, 8.38% final (limit
``g7500-slvt-final``)               32%)
floorplan rules                     243,954 checks, none failed, starting
(``g7500-check-floorplan``)         utilization 52.51%
drop-in against the 1.0 layout      10 macros, 855 pins and the die equal;
(``g7500-check-dropin``)            the bad case (SRAM of port 0 one site
                                    east) reports exactly that macro
grid against the 1.0 floorplan      20,584 VDD and 20,693 VSS shapes and vias,
(``g7500-check-grid``)              none missing or added; the bad case (one
                                    M7 strap removed) reports it
four-state (``g7500-xcheck``)       13 control outputs known in 51 samples
scan shift (``g7500-scan-shift``)   16 chains, 9,693 bits compared
IR at 1.25 x peak power, case a     2.19% VDD, 1.74% VSS (limit 3%), 48.81 mW
(SRAMs at Liberty plus 2.17 mW)
IR at 1.25 x peak power, case b     1.99% VDD, 1.72% VSS (limit 2.65%), 44.17
(each SRAM at 2.34 mW)              mW, 63.1 mA a rail, package 0.35%; the
                                    bad case (ten times the package's
                                    resistance) fails case b on both rails
clock report                        27 figures within their bars; ``clk``
(``g7500-clock-report``)            insertion 210.3 to 232.1 ps at SS, skew
                                    21.8 ps
views against flat timing           pass at SS, FF and TT
(``g7500-check-views``)
==================================  ==========================================

The views check first failed on the grade: its model session set release
1.0's periods, so every input showed the period difference as a gap
(183.3 ps on ``clk``, 366.8 ps on ``cfg_clk``). The periods became settings
(commits e9464c3 and 23a84a2), and the check then passed with gaps under
1 ps. ``make g7500-handoff`` wrote ``build/handoff/2.0`` with its manifest
on a clean tree at commit a567873 (same layout and views), every file marked
``clean``.

Proof of function
-----------------

==================================  ==========================================
check                               result
==================================  ==========================================
module by module                    12 modules equivalent from any power-up
(``g7500-rtl-equivalence``)         state, the package identical, 3 min 50 s
                                    with the bad case
bad case (``-case``, a FIFO room    only ``msch_ingress`` not equivalent
compare moved by one)
flat top (``-top``)                 equivalent, 72 s
lockstep (``g7500-lockstep``),      pass on 3 seeds, 47,667 cycles, 6,700 to
in CI                               9,500 requests accepted a seed
lockstep bad case (video            fails at cycle 4,359 naming
completion valid one cycle late)    ``noc_vid_cpl_valid``
bench at 1.0666 ns                  16 of 16, 500 row-hit columns per 1,000
                                    cycles, 9 cycles from request to ACT
==================================  ==========================================

Releases 1.0 and 1.1 from the same tree
---------------------------------------

The grade changed shared files: the synthesis and layout make includes
(settings with the old defaults), ``flow/eco.tcl`` (a list of allowed setup
moves, empty for 1.0), the views check (periods as settings) and the split of
the sign-off configuration into ``macrame_msch.common.toml`` and
``macrame_msch.6400.toml``. A clean clone of commit 221f075, and again of
fcdb02e, rebuilt releases 1.0 and 1.1 in an empty build folder. Every
netlist and DEF came out byte-identical to the build made before the
grade's changes::

  synth/macrame_msch.v       82f3e22144c0720e  same
  pnr/1_floorplan.def        1c30b5e2558ed6ab  same
  pnr/2_place.def            5547d27c7ac0337a  same
  pnr/3_cts.def              70d7dc1946d1ac9f  same
  pnr/4_route.def            f272875ec5318da7  same
  pnr/5_eco.def              615c71ef92d86af8  same
  pnr/final.def              6e0245740078a497  same
  pnr/final.v                7f9ca655069efcaa  same
  eco/synth/macrame_msch.v   9599964509afde27  same
  eco/patch/patched.v        383436f123dd00d7  same
  eco/pnr/final.def          8d72244f5d13f14f  same
  eco/pnr/final.v            0fd4c26351bef7e6  same

On that clone the whole sign-off run of release 1.0 (started at commit
fcdb02e) ended in ``SIGNOFF PASS macrame_msch: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` with ``record`` comparing all 19
figures, and that of release 1.1 (at commit 780bafb) in ``SIGNOFF PASS macrame_msch-eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, its ``frozen`` table and
goals included, with setup +38.2 ps and hold +10.1 ps as in r15. Every own
check of both releases passed there (``make -k own-checks`` and ``make -k
eco-own-checks``, exit 0, at commit 780bafb, after the views check took its
periods as settings).

CI
--

A clean clone of commit 780bafb ran ``bash .ci/run`` with an empty
environment beside two sign-off runs: all 20 steps passed in 3,700 s, the
function lane (coverage) setting the time, and the run failed only on the
step count, which expected 21. Commit 1458472 corrects the count.

A second clean clone, of commit 1458472, ran it again with an empty
environment on a quieter machine::

  PASS  function (3809 s)
  20 passed, 0 failed in 3809 s

The grade's steps took 510 s (bench), 26 s (lockstep), 4 s (its bad case),
183 s (synthesis and placement), 334 s (early check) and 28 s (equivalence
of the placed netlist), all beside the function lane.

Not run or open
---------------

* The CI time (64 minutes) is over its 20-minute aim, as for release 1.1,
  and the grade's steps add to the eco and flow lanes.
* ``make signoff`` now runs three whole sign-off runs one after the other
  (about four hours). It was not run in one piece here: its parts ran as
  recorded above, the grade's in ``build/g7500`` and releases 1.0 and 1.1
  on the clean clone.
* The grant loop was not changed: its slack at the baseline exceeded the
  bucket's (r18).
* Survivor 95 stays, as in releases 1.0 and 1.1.
* No parent design has read the grade's views. Power, IR and paths through
  the SRAMs rest on their typical-only model and are estimates.
