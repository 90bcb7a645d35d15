Release 2.2: TIMING reset values in metal on the 2.1 base
==========================================================

This record covers the plan of the metal change, the stage that makes it on
the routed 2.1 database, the whole sign-off run of release 2.2, its own
checks, the bench and the proof of its RTL, the one-piece ``make signoff`` of
all five releases on a clean clone, and CI.

Plan
----

``eco/metal/plan.py`` on the 2.1 final netlist and DEF (``make
g7500m-layout``, ``build/g7500m/pnr/plan.json``):

::

   plan: 45 bits, both_reset from net1229, not_both_reset from spare_l16_or2_y, 1 gates made
   plan: spare_l16_or2 makes spare_l16_or2_y from {'A': 'net1126', 'B': 'net2722'},
         second or2 in reach: False, longest load 22.0 um

Evaluating the nets that depend only on the two synchronized resets found
four nets of ``both_reset`` and five of its complement. ``net1229``, the
buffered NOR2 that feeds the enables of the TIMING registers' clock gates,
runs inside the box of the 45 registers; the complement's nets all run at y
58.4 um and above, outside it. The OR2 of lattice cluster l16 lies 8.2 um
from the centre of the 18 clear extras; the next lattice OR2s lie 27.0 to
28.2 um away, so no choice left a second OR2 in reach. A first version of
the plan, which ranked every lattice OR2 on the die by that rule first, took
the OR2 of cluster l5, 39.8 um from its farthest load; the plan now ranks
only the OR2s within 20 um of the loads' centre.

Stage
-----

The stage's four sessions and the scripts between them took 2 minutes 16
seconds from the 2.1 files. The base check passed first (``base_digest: PASS,
3 files against g7500/base_2.1.csv``). Pruning and splicing
(``build/g7500m/pnr/prune.rpt``, ``splice.rpt``):

=====================================  =====  =====  =====  =====  =====  =====
paths                                  M2     M3     M4     V1     V2     V3
=====================================  =====  =====  =====  =====  =====  =====
removed (45 old D nets, 17 field tie   182    112    17     154    170    32
nets, 4 paths of cluster l16's tie)
added (45 D nets, 45 old D nets, the   207    280    147    183    239    271
complement net, 3 branches and taps)
=====================================  =====  =====  =====  =====  =====  =====

The taps are ``net1229`` (27 new pins) by a V2 on its M2 wire at (13.005,
44.199) um, ``net1126`` by a V3 under its M4 wire at (17.613, 50.604) um, and
``net2722`` by a V2 on its M2 wire at (15.273, 48.141) um. The scratch
session held 63,259 nets as special wiring and routed 343 um of wire and 690
vias on M2 to M4; its detailed routing went from 3 violations to 0 in three
passes (``tools/logs/metal_stage.txt``). A second run of the stage into
another folder gave a byte-identical DEF, netlist and routed branches
(DEF ``ebf42808``).

In the layout tool's timing of the final database the worst setup and hold
slack were +60.4 ps and +10.1 ps, as at the 2.1 start, and the 45 rewired D
inputs had at least +236.6 ps of setup and +58.4 ps of hold.

The changed wiring is drawn in ``runs/g7500m_metal.png``: the used spares in
red, the added wires by layer, the removed wires dotted.

Sign-off
--------

A first run with ``--only logic,layout,decks,timing`` reported ``drc`` and
``lvs`` as errors, because the stage was run again into its folder while the
run was reading it and the GDS was missing for a minute. Every other check
passed, and ``--only drc,lvs`` on the rewritten GDS then passed (LVS 137 s,
DRC 597 s). The DEF had the same digest before and after.

The whole run with ``--record`` (``make g7500m-signoff-record
SIGNOFF_CORES=8``, 31 minutes, on the layout built from commit 0a9e63f):

::

   PASS  frozen       16 of 16 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  rtl          6 of 6 items passed, 527 s
   PASS  electrical   13 of 13 items passed, 571 s
   PASS  slack        36 of 36 items passed, 573 s
   PASS  bench        16 of 16 items passed, 775 s
   PASS  drc          3 of 3 items passed, 981 s
   PASS  routing      5 of 5 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1241 s
   PASS  coverage     3 of 3 items passed, 1863 s
   figures: ... cell_area_um2=8728.3 power_mw=38.283 setup_slack_ns=0.065401
            hold_slack_ns=0.008988 nets_rerouted_recorded=112
   SIGNOFF PASS macrame_msch_7500_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reported 0 changes for ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and each layer from V4 to
M9, and cells added, removed, resized and moved 0 with 112 nets rerouted.
Mutants: 30 of 30 caught, 19 of 20 in control logic, the survivor being 95
as in every earlier release; coverage 99.65% of lines and 97.60% of
branches.

=================================  ============  ============
figure                             2.1           2.2
=================================  ============  ============
setup at SS                        +65.4 ps      +65.4 ps
hold at FF, SS                     +9.0, +22.1   +9.0, +22.1
                                   ps            ps
cell area                          8,728 um2     8,728 um2
wire length                        431,657 um    431,845 um
peak workload power                39.18 mW      38.28 mW
IR at peak power (sign-off)        1.51%         1.49%
=================================  ============  ============

The power is lower because the peak workload now starts from the joint
reset with the part's timing values, which are longer than the LPDDR5X-6400
values that the 2.1 workload ran with.

Own checks
----------

``make g7500m-own-checks`` on the same build, every check with its bad case
where it has one:

=========================================  ==========================================
check                                      result
=========================================  ==========================================
SLVT share, 2.2 synthesis and final        10.51% and 9.63%
netlist
floorplan rules                            244,384 checks, 0 failed; starting
                                           utilization 52.97% (52.51% without spares)
drop-in and grid against the 1.0 layout    0 of 10 macros, 855 pins and the die
                                           differ; 0 supply shapes missing or added
IR at 1.25 x peak power, case a            2.17% VDD, 2.08% VSS (limit 3%)
IR at 1.25 x peak power, case b            2.00% VDD, 1.99% VSS (limit 2.65%)
scan shift                                 16 chains, 1,198 shifts, 9,728 bits, pass
four-state check of the 2.2 RTL            13 control outputs known, pass
views                                      pass
clock report                               pass
wiring against 2.1, net by net             112 nets changed, 3 kept all routing and
                                           gained a branch, every path on M1 to M4;
                                           bad case (a path taken out of
                                           ``net12290``) fails on that net alone
mask report against the 2.1 GDS            6 of 47 layers differ: V1, M2, V2, M3, V3,
                                           M4; bad case (one cell moved) fails on 14
                                           base layers
spare reach                                20 figures, 2 left by used spares, TIMING
                                           45 of 45 served; region-removed case fails
reach rules on rewired 2.1 copies          45 of 45 served; one extra left tied fails
base check of the stage                    a copy of the 2.1 DEF with one cell moved
                                           stops the stage before it writes anything
RTL against release 2.0                    six proofs pass; the write-path and CTRL
                                           cases fail at their own bits
reset mutant (tRFCpb 263 to 262)           caught: ``register 0x020 reads
                                           0x26080106, expected 0x26080107``
=========================================  ==========================================

Mask report excerpt (``build/g7500m/pnr/mask_report.rpt``):

::

   layer    name               old shapes new shapes   added        um2 removed        um2  result
   19/0     M1 drawing            1094543    1094572       0     0.0000       0     0.0000  PASS
   20/0     M2 drawing             862308     862431     131     0.1793     130     0.8748  PASS, changed
   21/0     V1 drawing            1971180    1971209     102     0.0330      73     0.0237  PASS, changed
   25/0     V2 drawing             291574     291643     199     0.0645     130     0.0421  PASS, changed
   30/0     M3 drawing             601989     602465     222     2.7890      88     1.2210  PASS, changed
   35/0     V3 drawing             109964     110203     271     0.1171      32     0.0138  PASS, changed
   40/0     M4 drawing             235591     235960     127     4.0441      16     0.3996  PASS, changed
   45/0     V4 drawing              59004      59004       0     0.0000       0     0.0000  PASS
   Layers compared: 47, differing: 6 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing)

M1's flat shape count grows by 29 with no area added: each new V1 lands
inside a cell pin, so the M1 mask is release 2.1's.

Reach excerpt (``build/g7500m/pnr/final_reach.rpt``):

::

   gate or2                           44  61448     33.78   18.09   20.0  left
   complete cluster                   44  61448     34.78   18.79   20.0  left
   TIMING: 45 of 45 bits served (45 extras used, connected within 20.0 um), pass
   Areas that used spares leave without a spare of the kind within the limit: 2
     gate or2                   1720     8.9, 35.0 - 37.1, 62.0     33.78  spare_l16_or2, ...
     complete cluster           2006     7.8, 33.3 - 38.5, 62.8     34.78  cluster l16

The first own-checks run started to lay out a design from the floorplan in
``build/g7500m/pnr``: the grade's views rule calls the flow's view target in
a sub-make without the files of the 2.2 layout marked as kept, and the
flow's stage rules had no earlier stages there. It was stopped at the ECO
stage, before the finish stage; the final files kept their digests, the
stray stage files were removed, and commit eaf0b45 passes the keep flags
to every such sub-make. The run above is the second.

Bench and proof
---------------

The 2.2 bench (``make g7500m-function``, ``--only lock,design,bench``)
passed 16 of 16 items with the figures of release 2.0: 500 columns a
thousand cycles and 9 cycles to ACT, peak window 1,128 to 17,247 ns. The
twelve runs took 14.4 to 15.6 s together (2.0: 17.0 s). The reset
read-back, the traffic from reset and the checks of the written values
through each reset alone failed on a wrong typed TIMING3 word and on a
typed tpbR2pbR of 84, as they should. ``refresh`` and ``cfg_reset`` now
write a refresh interval of 94 cycles in place of 80, which is below the
part's tpbR2pbR of 85.

``make g7500m-rtl-proof`` (17 s with both cases):

::

   files                PASS  -  12 files other than msch_csr.sv are byte-identical
   reset_table          PASS  -  the 2.2 words differ from the 2.0 words in exactly the 45 listed bits
   outside_reset_cfg    PASS  -  every output and next state equal, cfg_rst_n high, from equal states
   outside_reset_core   PASS  -  every output and next state equal, rst_n high, from equal states
   reset_words_2_0      PASS  -  the 2.0 RTL loads the typed 2.0 words into every stored TIMING bit
   joint_reset          PASS  -  45 listed bits load the 2.2 table, every other output and next state as 2.0

The write-path case fails ``outside_reset_cfg`` and ``outside_reset_core`` at
``g_register[4].g_bit[8]``, and the CTRL case fails ``joint_reset`` at
``g_register[0].g_bit[0]``.

Releases 1.0 to 2.1 rebuilt
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 3b339fd
(empty build folder, empty environment) built the five layouts
one after the other in 20 minutes. Its netlists, DEFs and GDS files of
releases 1.0 to 2.1 are byte-identical to those of the clean-clone build of
commit 2e5edfe (tag ``2.1``) from before the 2.2 commits:

=========  ==================  ==================  ==================
release    netlist             DEF                 GDS
=========  ==================  ==================  ==================
1.0        ``7f9ca655``        ``6e024574``        ``60fad84c``
1.1        ``0fd4c263``        ``8d72244f``        ``c6a89f52``
2.0        ``8a290947``        ``0f68dae9``        ``dc00f8e7``
2.1        ``0e2530c5``        ``dfa84e0a``        ``38593389``
2.2        ``56bf754a``        ``ebf42808``        ``f52ac623``
=========  ==================  ==================  ==================

The 2.1 files match ``g7500/base_2.1.csv`` with the same tool versions
(``base_digest: PASS, 3 files against g7500/base_2.1.csv``), and the 2.2
files and routed branches are byte-identical to those of the working build
that the sign-off run above judged.

The five whole sign-off runs then ran two at a time at four cores each,
each with the release bars and followed by its release's own checks. The
whole command ended with status 0 after 10,145 s (2 hours 49 minutes):

::

   SIGNOFF PASS macrame_msch_7500_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   10144.54 s wall

``record`` compared each run's figures with ``runs/signoff.csv`` and
passed; the 2.2 run gave the figures of the working build (setup +65.4 ps,
hold +9.0 ps at FF, 38.28 mW, IR 1.49%, 112 nets rerouted, 0 cells added).
Every own check of the five releases passed, each bad case failing as it
should (the only error lines of the log are those bad cases). The 2.2
hand-off folder was then written on the same clone (``make
g7500m-handoff``): its ``masks.txt`` equals the working build's mask report
byte for byte, and ``digests.csv`` gives DEF ``ebf42808``, netlist
``56bf754a`` and GDS ``f52ac623`` with the tool versions. Tag ``2.2`` is
set on commit 3b339fd, and tags ``1.0``, ``1.1``, ``2.0`` and ``2.1`` were
set again on their commits (b9fb767, 9ba46b6, a567873, 2e5edfe).

Not run
-------

* No parent design has read the 2.2 views; the SRAM-based figures are
  estimates, as in every release.
* The reach report does not judge whether a used spare's function or reset
  polarity is right; ``equiv`` and ``rtl`` do.
* The sign-off run's mutant draw put no mutant on a TIMING reset value;
  the reset mutant of ``make g7500m-mutant-reset`` stands in.

CI
--

``bash .ci/run`` on a clean clone of commit eaf0b45 with an empty
environment, beside the builds and first sign-off runs of ``make signoff``
on another clone: ``32 passed, 0 failed in 1708 s``. The release 2.2 steps
ran in the lane of the other releases' benches:

::

   PASS  g7500m-function (303 s)
   PASS  g7500m-mutant-reset (4 s)
   PASS  g7500m-rtl-proof (6 s)
   PASS  g7500m-rtl-proof-write-case (5 s)
   PASS  g7500m-rtl-proof-ctrl-case (5 s)
   PASS  function (1708 s)

The function lane, whose coverage check converts the RTL twice inside the
sign-off command, set the time as before, so the 20-minute aim stays open.
The commits after eaf0b45 change no input of a CI step. On a clean clone of
commit 8f47187, alone on the machine: ``32 passed, 0 failed in 1438 s``
(``g7500m-function`` 238 s, ``function`` 1,438 s).
