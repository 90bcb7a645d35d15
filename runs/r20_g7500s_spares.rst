Release 2.1: spare cells in the grade's tape-out base
=====================================================

Release 2.1 lays out release 2.0's netlist again with spare cells. This
record covers the runs that set the spare plan, the first layout that
carries it, the spare-reach report at placement and on that layout, its
whole sign-off run and the own checks of release 2.0 on it. Unless a line
names another run, figures come from the build of the spare plan as
committed in a946947 to 8d04e29, in ``build/g7500s``. That build's final
DEF, netlist and GDS have the sha256 digests f886ae61, 3d1d35a0 and
044abf92 (first digits), and a clean clone of commit f0d130d built the same
three files again (``runs/r21_release_2v1_hold_and_rebuild.rst``).

The layout of this record is superseded: its ECO stage padded hold ends
that already met the margin, and release 2.1 now mends only the ends that
miss it. The new layout, its sign-off, own checks and digests are in
``runs/r21_release_2v1_hold_and_rebuild.rst``.

Plan runs
---------

Each plan was judged at the floorplan stage (spares, area) or at placement
(timing, reach), and only the last went through routing before the next
decision. Areas are the spares' own, and starting utilization is the
floorplan check's figure with the spares at their own size.

================================  ======================  ============  ================================
plan                              spares                  utilization   decision
================================  ======================  ============  ================================
pitch 17 um, two INV a cluster,   47 clusters, 69.5 um2   52.99%        over budget once the SLVT sites
patch at the farthest point,      in the lattice; 86.5                  and extras were placed; one INV
SLVT within 8 um                  um2 in all                            a cluster, SLVT within 9 um
pitch 18, 18.5, 19 um             55, 57, 59 clusters,                  holes outgrow the saving
                                  81.9 to 88.5 um2
patches at the hole's centre,     45 clusters at 17.5                   kept 17.5 um
anchors over macros dropped:      um (66.4 um2); 48 at
pitch 17, 17.5, 18, 18.5 um       17; 54 and 56 at 18
                                  and 18.5
pitch 17.5 um, anchor offset 5    53 to 61 clusters                     offset 0: the edge anchors stay
to 35 um along the rows                                                 on the core's edges
one INV, SLVT within 9 um after   79.5 um2                52.95%        routed; the final reach fails:
global placement                                                        complete cluster 20.17 um,
                                                                        select SLVT 12.6 um
complete-cluster samples every    83.8 um2                52.98%        a stray configuration register
0.5 um, SLVT after legalization,                                        32.5 um from every cfg_clk
a queue region                                                          flop; queue region dropped
cfg_clk flops beside strays       82.8 um2                52.97%        reach passes at placement;
after global placement                                                  routed and signed off
================================  ======================  ============  ================================

The first routed plan sampled each kind on its own, so the farthest kind of
the nearest cluster reached 20.17 um although every kind passed alone (at
most 19.79 um). The flow now tracks, for every sampled point, the farthest
kind of its nearest cluster, and samples twice as finely. Its SLVT sites
were placed at the registers' global placement, and legalization moved the
select registers up to 3.6 um. The sites are now placed in free sites after
legalization.

Timing-driven placement moved two AGING bits of the configuration registers
to (64.9, 55.4) um, toward the queue, 32.5 um from every ``cfg_clk`` flop of
the lattice. Each ``cfg_clk`` register now gets a flop beside it after
global placement when none lies within 18 um, which added five.

Placement and reach
-------------------

``make g7500s-reach-place`` on the placement of the kept plan (layout
tool's setup +16.4 ps, 82.84 um2 of spares):

::

    complete cluster                   45  57435     19.36   17.71   20.0  pass
    flip-flop clk                      45   8820     18.74   16.63   20.0  pass
    flip-flop cfg_clk                  16    575     16.42   14.53   20.0  pass
    SLVT bucket nand2_slvt             37    168      8.29    6.99   10.0  pass
    SLVT select nor2_slvt              37     64      8.99    5.91   10.0  pass
    SLVT tracker nor2_slvt             37    226      7.59    5.27   10.0  pass
    TIMING: 45 of 45 registers have their own two-input spare within 20.0 um (70 two-input spares in reach), pass
    Structure: 1138 gate inputs and 61 flop D pins tied in 104 clusters, 104 tie nets of at most 22 loads (limit 24), pass
    spare_reach: PASS, 20 figures

Its bad case (``make g7500s-reach-place-case``, the spares over the
configuration registers' box removed) fails the complete cluster
(49.19 um), both clocks' flops (47.25 and 47.84 um), the bucket and select
SLVT rows and the TIMING count (0 of 45), as it must.

Layout
------

======================================  ============  ============
figure                                  release 2.0   release 2.1
                                        (r19)
======================================  ============  ============
starting utilization, floorplan check   52.51%        52.97% (52.51% without
                                                      spares)
spare cells                             none          689, 82.84 um2
setup at placement (layout tool)        +27.8 ps      +16.4 ps
setup after routing (layout tool)       +33.5 ps      +25.7 ps
setup after the ECO stage               +60.0 ps      +60.9 ps
cells swapped to a faster threshold     68            55
hold buffers of the ECO stage           948           958
layout tool's design area, final        11,123 um2    11,218 um2
SLVT share, final netlist               8.38%         9.49%
======================================  ============  ============

Routing ended with no violation, and the clock report counts the spare
flops among the sinks (``clk`` 8,875 register clock pins, ``cfg_clk`` 591).
The earliest ``clk`` sink at SS is a lattice flop on the bottom row
(``spare_l2_dff_clk``, 214.6 ps against a mean of 229.2 ps, skew 24.9 ps).
The spares over the units are drawn in ``runs/g7500s_spares.png`` and the
routed layout in ``runs/g7500s_layout.png``.

``make g7500s-reach`` on the final layout passes all 20 figures (complete
cluster 19.36 um, ``cfg_clk`` flops 17.06 um, SLVT at most 9.15 um, TIMING
45 of 45). It lists 13 endpoints whose slack one insertion would not fit,
all in the command queue's rescan (``found_misses`` 7, ``rescan_above`` 3,
one each of ``hit_entry``, ``miss_entry`` and ``hit_valid``), with 60.7 to
81.3 ps against a cheapest insertion of 68.6 to 85.1 ps. The queue's cones
are outside the SLVT regions. In the trial with a queue region it took 9
sites (3.0 um2), which with the added ``cfg_clk`` flops would have left less
than 0.01 points of the band, so the region was dropped and its cones are
listed.

Sign-off
--------

``make g7500s-signoff-record`` on that layout (DEF digest f886ae61), 65
minutes at 8 jobs:

::

    PASS  frozen       8 of 8 items passed, 407 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  lvs          7 of 7 items passed, 703 s
    PASS  rtl          6 of 6 items passed, 1026 s
    PASS  equiv        6 of 6 items passed, 1382 s
    PASS  gatesim      24 of 24 items passed, 2106 s
    PASS  ir           2 of 2 items passed, 2320 s
    PASS  coverage     3 of 3 items passed, 3920 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macrame_msch_7500_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +64.7 ps at SS (``noc_sys_req_data[41]`` into the ingress word of
port 7) and hold +10.6 ps at FF and +27.1 ps at SS. ``equiv`` and ``rtl``
compare the netlist with its 61 spare flops and 628 other spares from
matching start states, in ``func`` with ``scan_en`` at 0, and pass without
an entry. The spare flops drive only a scan input or a scan output, and the
spare gates have no loads, so no register or output of the RTL depends on them.
``structure`` needs no ``[[allow]]`` for open outputs or tied inputs, and
``frozen`` keeps ports, pins, pin order, outline and the supply wires above
M7 of the 1.0 layout. Coverage (99.65% of lines, 97.60% of branches) and
mutants (30 of 30, 19 of 20 with survivor 95) are release 2.0's, since the
RTL and bench are the same. The peak workload's power is 39.18 mW, and the
sign-off IR drop 1.51% on VDD and 1.43% on VSS. The record wrote the 17
figures of ``macrame_msch_7500_spares`` to ``runs/signoff.csv``.

Own checks
----------

Every own check of release 2.0 ran on the 2.1 layout with
``G7500_RELEASE=2.1``:

===============================  ==============================================
check                            result
===============================  ==============================================
scan shift, every chain          SCAN PASS: 16 chains, 1,198 shifts, 9,728 bits
                                 compared; chains of 591 flops, spares included
four-state check                 13 control outputs known after 8 reset cycles
SLVT share                       10.32% synthesized, 9.49% final netlist
floorplan rules                  246,939 checks, 0 failed; starting utilization
                                 52.97% (52.51% without the 82.8 um2 of spares)
drop-in against the 1.0 layout   10 macros, 855 pins and the die, 0 differ; the
                                 bad case (one SRAM moved) fails on that SRAM
grid against the 1.0 floorplan   0 missing, 0 added on both rails; the bad case
                                 (one M7 strap removed) fails
IR, 1.25 x peak power            case a 2.20% VDD, 2.11% VSS (3%); case b
                                 2.00% on both rails (2.65%, the package's
                                 0.35% at 63.3 mA taken off); the bad case
                                 fails case b on both rails
clock report                     ``clk`` skew 24.9 ps at SS, ``cfg_clk`` 7.9
                                 ps, spare flops among the sinks
views                            VIEWS PASS
spare reach, final               PASS, 20 figures; bad case fails
TIMING list against the RTL      the same 45 bits; the bad case (tRCD at 18)
                                 fails on the tRCD lines
tape-out base digests            PASS; the bad case (one cell moved) fails on
                                 the DEF alone
===============================  ==============================================

The floorplan check traced clocks 12 stages deep. Release 2.1's ``cfg_clk``
tree has nine delay buffers ahead of it, one more than release 2.0's for
its 16 more sinks, which put three flops 13 stages from the port, so the
trace now goes 40 deep (``scripts/check_floorplan.py``).

Tape-out base
-------------

``make g7500s-base-pin`` wrote the first ``g7500/base_2.1.csv`` from this
build: DEF ``f886ae61``, netlist ``3d1d35a0``, GDS ``044abf92`` (first
digits of the sha256), synthesis 0.19.0, layout 0.25.0 and KLayout 0.30.12.
Two GDS merges of the same DEF gave the same digest once the merge wrote no
timestamps. The file was pinned again for the layout of r21.

The rebuild of releases 1.0, 1.1 and 2.0 from the same tree, their sign-off
runs and CI are recorded in ``runs/r21_release_2v1_hold_and_rebuild.rst``.

What was not run
----------------

* No metal-only change was tried on the base.
