Release 2.1: hold buffers, the base laid out again, and the four releases in one sign-off
===========================================================================================

This record covers where the ECO stage's hold buffers of releases 1.0, 2.0
and the first 2.1 layout sit and why, the 2.1 layout whose ECO stage mends
only the hold ends that miss its margin, that layout's whole sign-off run,
own checks, reach report and digests, the rebuild of releases 1.0, 1.1 and
2.0 against a build from before the spare commits, ``make signoff`` of all
four releases in one piece on a clean clone, and CI.

Hold buffers of the ECO stage
-----------------------------

The ECO stage (``flow/eco.tcl``) repairs hold on the routed database with
its extracted wires, to a margin of 10 ps (``eco_hold_margin``), after the
clock tree and routing stages repaired it to 5 ps (``hold_margin``). The
margin is kept because a parent's flat timing reads hold inside a block a
few ps worse than the block alone. ``make hold-buffers``
(``scripts/hold_buffers.tcl``) lists every end's hold slack at both corners
on the routed database ahead of the stage, then follows each buffer that
the stage added to the ends that it delays. Each buffer is counted at its
end with the least slack; a buffer before a logic gate is counted at that
gate.

Release 2.0, ``make g7500-hold-buffers`` on the build of the clean clone of
commit 2e5edfe below (byte-identical to a build of commit b6f2044; a clean
clone of f0d130d gave the same table). Ahead of the stage hold was +3.9 ps
at FF, and 128 ends lay under 10 ps, all at FF. The stage resized 201
cells and inserted 948 buffers:

======================  ======  ==========================  =======  =====
end                     corner  hold slack ahead of the     buffers  ends
                                stage
======================  ======  ==========================  =======  =====
scan input (SI)         FF      0 to 5 ps                   2        1
scan input (SI)         FF      5 to 10 ps                  113      113
scan input (SI)         FF      10 to 20 ps                 556      556
register D              FF      5 to 10 ps                  8        7
register D              FF      10 to 20 ps                 240      240
register D              FF      20 to 60 ps                 6        6
SRAM ``wdata_in``       FF      20 to 60 ps                 2        2
inputs of INV and AND   \-      60 ps or more               21       21
gates
======================  ======  ==========================  =======  =====

Release 1.0 (``make hold-buffers`` on the 1.0 build of this tree) shows the
same pattern: 149 ends under 10 ps ahead of the stage (worst +7.1 ps, all
at FF), and 900 buffers, 541 of them before scan inputs and 288 before
register D pins, and 783 before ends that had 10 ps or more. Of all 1.0 ends
with 10 to 14 ps ahead of the stage, 583 of 814 got a buffer; of those with
14 to 20 ps, 169 of 1,672; of those with 20 to 25 ps, 16 of 3,121.

So more than four in five of the buffers (804 of 948 in release 2.0, 783
of 900 in 1.0) sit before ends that already met the margin, most with 10
to 20 ps at FF, and 60 to 71% before scan inputs,
where one flop's output reaches the next flop's scan input through a short
wire. The corner is FF alone and the margin setting is the ECO stage's
10 ps; the stage's repair by default also keeps slack in hand at ends that
meet the margin (``tools/README.rst``). It does not come from the scan
enable: the layout SDC leaves ``scan_en`` free, so shift paths are timed,
and the sign-off's ``shift`` mode checks them.

The first 2.1 layout (``runs/r20_g7500s_spares.rst``, rebuilt here from
commit f0d130d) had 84 ends under 10 ps ahead of the stage and took 958
buffers, 691 before scan inputs and 261 before register D pins.

Release 2.1 therefore sets ``eco_hold_padding`` to 0 in its spare plan, and
its ECO stage mends only the ends that miss the margin; releases 1.0, 1.1
and 2.0 keep the setting at 1 and build as before. The same 84 ends then
took 77 buffers and 13 resized cells:

======================  ======  ==========================  =======  =====
end                     corner  hold slack ahead of the     buffers  ends
                                stage
======================  ======  ==========================  =======  =====
scan input (SI)         FF      5 to 10 ps                  67       67
scan input (SI)         FF      10 to 20 ps                 8        8
register D              FF      5 to 10 ps                  1        1
register D              FF      10 to 20 ps                 1        1
======================  ======  ==========================  =======  =====

A trial of the sign-off's ``slack`` and ``electrical`` checks on that layout
(``--only slack,electrical``, 8 minutes) passed with setup +65.4 ps and hold
+9.0 ps, against +64.7 and +10.6 ps on the first 2.1 layout: the 881 fewer
buffers cost 1.6 ps at the worst hold end. That decided the change.

======================================  ==============  ==============
figure, release 2.1                     first layout    this layout
                                        (r20)
======================================  ==============  ==============
hold ends under 10 ps ahead of the ECO  84              84
hold buffers of the ECO stage           958             77
cells resized by hold repair            99              13
setup after the ECO (layout tool)       +60.9 ps        +61.0 ps
hold after the ECO (layout tool)        +10.0 ps        +10.1 ps
layout tool's design area, final        11,218 um2      11,151 um2
SLVT share, final netlist               9.49%           9.63%
======================================  ==============  ==============

Placement, clock tree and routing are unchanged, so the spares, starting
utilization (52.97% with spares, 52.51% without) and the reach at placement
are those of r20.

Sign-off of the 2.1 layout
--------------------------

``signoff run signoff/macrame_msch_7500_spares.toml --record -j 8`` on the
build of commit 7fc701a's layout inputs in ``build/g7500s`` (the layout
that commit 2e5edfe pins), 1,956 s:

::

    PASS  frozen       8 of 8 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  power        4 of 4 items passed, 777 s
    PASS  rtl          6 of 6 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  gatesim      24 of 24 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  coverage     3 of 3 items passed, 1940 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macrame_msch_7500_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +65.4 ps at SS (``noc_sys_req_data[41]`` into the ingress word of
port 7) and hold +9.0 ps at FF (``u_cmd_queue.miss_valid[17]`` to
``miss_valid[21]``) and +22.1 ps at SS, in ``func`` and ``shift`` alike.
Port slack at SS (``scripts/port_slack.py``): NoC inputs +65.4 ps, outputs
+161.8 ps, issue bus +351.2 ps, DFI inputs +204.3 ps, outputs +153.6 ps,
AXI4-Lite inputs +292.2 ps, outputs +736.6 ps. The peak workload draws
39.18 mW, and the sign-off IR drop is 1.51% on VDD and 1.43% on VSS.
Cell area is 8,728 um2 (8,795 on the first 2.1 layout). Coverage (99.65%
of lines, 97.60% of branches) and mutants (30 of 30, 19 of 20 with survivor
95) are release 2.0's, since RTL and bench are the same.

Own checks of the 2.1 layout
----------------------------

Every own check of release 2.0 ran on the same build with
``G7500_RELEASE=2.1``, with the release 2.1 checks:

===============================  ==============================================
check                            result
===============================  ==============================================
scan shift, every chain          SCAN PASS: 16 chains of 591 flops, 1,198
                                 shifts, 9,728 bits compared, spares included
four-state check                 13 control outputs known after 8 reset cycles
SLVT share                       10.32% synthesized, 9.63% final netlist
floorplan rules                  244,238 checks, 0 failed; starting utilization
                                 52.97% (52.51% without the 82.8 um2 of spares)
drop-in against the 1.0 layout   10 macros, 855 pins and the die, 0 differ; the
                                 bad case (one SRAM moved) fails on that SRAM
grid against the 1.0 floorplan   0 missing, 0 added on both rails; the bad case
                                 (one M7 strap removed) fails on that strap
IR, 1.25 x peak power            case a 2.20% VDD, 2.11% VSS (3%); case b 2.00%
                                 on both rails (2.65%); the bad case fails case
                                 b on both rails and passes case a
clock report                     CLOCK PASS, 27 figures; ``clk`` skew 24.9 ps
                                 at SS, ``cfg_clk`` 7.9 ps, spare flops among
                                 the sinks
views                            VIEWS PASS
spare reach, final               PASS, 20 figures (complete cluster 19.36 um,
                                 ``cfg_clk`` flops 17.06 um, SLVT at most
                                 9.15 um, TIMING 45 of 45); 13 cones listed,
                                 61.1 to 81.3 ps; the bad case fails
TIMING list against the RTL      the same 45 bits in 17 of 20 fields; the bad
                                 case (tRCD at 18) fails on the tRCD lines
tape-out base digests            PASS; the bad case (one cell moved) fails on
                                 the DEF alone
===============================  ==============================================

``make g7500s-base-pin`` then pinned ``g7500/base_2.1.csv`` from this
build: DEF ``dfa84e0a``, netlist ``0e2530c5``, GDS ``38593389`` (first
digits of the sha256), with synthesis 0.19.0, layout 0.25.0 and KLayout
0.30.12. The pictures ``runs/g7500s_layout.png``, ``runs/g7500s_spares.png``
and ``runs/g7500s_ir_map.png`` come from this build.

The first 2.1 layout reproduced
-------------------------------

Before the hold change, a clean clone of commit f0d130d with an empty build
folder and an empty environment built all four releases in 16 minutes
(``make signoff``, stopped once its sign-off runs had started, because the
hold change followed). Its 2.1 DEF, netlist and GDS had the digests of the
first ``g7500/base_2.1.csv`` (f886ae61, 3d1d35a0, 044abf92), so the layout of
r20 rebuilds byte for byte on this machine from the committed plan.

Releases 1.0, 1.1 and 2.0 against a build from before the spare commits
------------------------------------------------------------------------

A clean clone of commit b6f2044, the last commit before the spare plan, built
releases 1.0, 1.1 and 2.0 (``make all eco-all g7500-all``, 760 s). Against
the clean clone of f0d130d, every file below was byte-identical: the
synthesized netlists of 1.0 and 2.0, the floorplan, placement, clock tree,
route, ECO and final DEFs of 1.0, the placement, ECO and final DEFs of 2.0,
the final DEF and netlist of 1.1 and the final netlists of 1.0 and 2.0. The
GDS of b6f2044 carry the dates of their headers; ``scripts/gds_digest.py``,
which sets them to zero, gave the same digests for both builds' GDS of all
three releases. The 1.0 ECO and final DEFs and netlist of this tree's build
(``flow/eco.tcl`` with its new option list, empty for 1.0) matched them too.

``make signoff`` in one piece
-----------------------------

A clean clone of commit 2e5edfe in ``/work`` with an empty build folder and
an empty environment (``env -i`` with ``PATH``, ``HOME``, ``TMPDIR``,
``PDK_ROOT`` and ``FLOW_HOME`` only) ran ``make signoff
SIGNOFF_FLAGS=--release``. It ended with exit code 0 after 7,253 s (2 hours
and 1 minute), from 12:28 to 14:30. CI ran on another clone beside it for
its first 30 minutes.

* The four layouts were built one after the other in 16 minutes.
* The four whole sign-off runs then ran two at a time at four cores each
  (``SIGNOFF_SIDE=2``, ``SIGNOFF_RELEASE_CORES=4``), each with the release
  bars, so that nothing could stay open, and each followed by its release's
  own checks:

=======  ============================  =====================  ============
release  configuration                 verdict                run
=======  ============================  =====================  ============
2.1      ``macrame_msch_7500_spares``  SIGNOFF PASS, 30       12:44-13:31
                                       passed
2.0      ``macrame_msch_7500``         SIGNOFF PASS, 30       12:44-13:33
                                       passed
1.0      ``macrame_msch``              SIGNOFF PASS, 29       13:34-14:24
                                       passed (``frozen``
                                       not applicable)
1.1      ``macrame_msch-eco``          SIGNOFF PASS, 30       13:39-14:27
                                       passed
=======  ============================  =====================  ============

Each verdict line names antenna (the kit has no antenna rules), rebuilt,
levels and faults as not applicable.

* ``record`` compared 19 figures of each release with its rows of
  ``runs/signoff.csv`` and passed in all four runs.
* Every own check of the four releases passed, and every bad case failed as
  it must: scan shift, the four-state check, SLVT share, floorplan rules,
  grid, IR in both accountings, views and the clock report for each
  release; for 2.0 and 2.1 the drop-in check; for 2.0 the proof of its RTL
  against release 1.1 module by module and as a flat top, with its bad case
  (``msch_ingress`` not equivalent); for 2.1 the spare-reach report (PASS,
  20 figures), the TIMING list and the digest check.
* The clone's 2.1 DEF, netlist and GDS matched ``g7500/base_2.1.csv``
  (dfa84e0a, 0e2530c5, 38593389). Its 1.0, 1.1 and 2.0 netlists and DEFs
  were byte-identical to the build of commit b6f2044 above, stage by stage
  for 1.0 and at placement, ECO and final for 2.0, and its GDS matched with
  the header dates zeroed.

After the run, ``make g7500s-handoff`` on the same clone wrote
``build/handoff/2.1``: 17 files in its manifest, each with its sha256, the
commit 2e5edfe and a clean tree, and ``base.csv`` with the DEF, netlist and
GDS digests of ``g7500/base_2.1.csv`` and the three tool versions; its
digest check passed.

These four runs are the release runs of this tree: each is ``signoff run
--release -j 4`` on its configuration from a clean clone. Tag ``2.1`` is on
commit 2e5edfe.

CI
--

``bash .ci/run`` on clean clones with an empty environment:

============  =======  ===========  =============================================
commit        steps    time         note
============  =======  ===========  =============================================
f0d130d       27 of    1,703 s      beside other builds for its first 15 minutes
              27
2e5edfe       27 of    1,824 s      beside the builds and first sign-off runs of
              27                    ``make signoff``
e15ab22       27 of    1,705 s      alone; the tree of 2e5edfe with the records
              27                    and documents
============  =======  ===========  =============================================

The new step, the early sign-off of 2.1's placement, took 235 and 266 s.
The bench group's step ``function`` sets the time: in its coverage check
the simulator converts the RTL with line counts for the bench (769 s on
f0d130d) and then alone (879 s), one after the other on one core each.
Both conversions run inside the sign-off command, whose ``-j`` bounds only
how many tool runs go side by side, so no project setting runs them side by
side or once. The 20-minute aim stays open, with the coverage check as the
step that sets it.

What was not run
----------------

* No metal-only change was tried on the 2.1 base.
* No parent design has read the 2.1 views.
