Macrame-MSCH integration notes
==============================

Macrame-MSCH is the command scheduler of one LPDDR5X-6400 x16 channel, and
the SoC places four identical copies. Each is a flat ASAP7 block,
``macrame_msch``, of 192.78 x 96.39 um, with NoC ports and the issue bus on
its north edge, DFI on its south edge, and AXI4-Lite, clocks, resets and
scan on its west edge. Its ports, registers and behaviour are defined in
*Macrame-MSCH interface*, and its floorplan, grid and budgets are derived in
*Macrame-MSCH specification*. These notes list what the SoC must provide and
what it gets. Figures are from the whole sign-off run of commit 345e24a
(``runs/r11_closure_signoff.rst``) and from our own checks on its build,
unless a run is named. That commit holds the RTL frozen at commit 28d2230
with the intake fix of commit 253da70, and the grid frozen at commit 9eeff0c.

Clocks
------

=============  =========  ================================================
port           frequency  requirement
=============  =========  ================================================
``clk``        800 MHz    the channel's clock, also the PHY's DFI clock
``cfg_clk``    400 MHz    divided from the source of ``clk``, rising edges
                          aligned with every second ``clk`` rising edge
both in shift  100 MHz    from the tester, rising edges aligned
=============  =========  ================================================

The rising edges at the two clock ports must lie within 30 ps of each other
at the block edge, in functional use and in shift. The block's timing adds
these 30 ps to the uncertainty of every path between the two clocks, so a
larger skew is not covered by its sign-off. The top must meet the limit with
its own divider and clock routing, and should time the two ports as related
clocks with the same allowance.

The ``cfg_clk`` tree inside is balanced to the ``clk`` tree. The mean clock
arrival at the registers, after routing, is:

=============  ========  ========  ========  ==================
clock          SS        TT        FF        port register skew
=============  ========  ========  ========  ==================
``clk``        236.8 ps  178.7 ps  146.3 ps  8.5 ps at SS
``cfg_clk``    245.3 ps  183.9 ps  149.5 ps  5.3 ps at SS
=============  ========  ========  ========  ==================

The arrivals are the same in ``func`` and ``shift``. The port register skew
is the largest distance of a port register from its clock's mean in
``func``. In ``shift``, where every register counts as a port register, it
is 12.1 ps for ``clk``. Over all registers the skew is 20.4 ps and the clock
slew 32.6 ps at TT. The Liberty views carry the insertion delay of every
port.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. Each can be asserted and
released with no relation to its clock. Their order is free except for the
limit given for ``rst_n`` alone below. Each is passed
through two flops of its own clock inside the block, for assertion and
release alike, so the top needs no synchronizer of its own. Inside the block
the raw pins reach only the first stages of the ten synchronizers, within
one ``clk`` period of the pin, so the top's reset routing needs no timing
relation to the clocks.

====================  ============================================================
case                  what the SoC must do
====================  ============================================================
``rst_n`` alone       reset the NoC initiators with the core, because the block
                      drops queued requests without completions. DFI and the
                      DRAM stay up. The block recovers the DRAM state by itself,
                      and its commands resume no earlier than 512 ``clk``
                      cycles after ``rst_n`` is released.
                      ``rst_n`` must not be asserted within two ``cfg_clk``
                      cycles after ``cfg_rst_n`` is released. Closer, the
                      registers can take the two as both resets together
``cfg_rst_n`` alone   reset the AXI4-Lite master. Traffic and refresh go on
both together         power-on and full reset. Hold both low together for at
                      least four ``cfg_clk`` cycles so that the DRAM-control
                      registers see them together. The scheduler stays
                      disabled until software sets it up
====================  ============================================================

The testbench holds ``rst_n`` alone low for at least six ``clk`` cycles and
``cfg_rst_n`` alone for at least seven ``clk`` cycles. Shorter pulses are
not verified, and the SoC should not rely on them.

The reset of each domain is defined in the interface (Resets). In
``test_mode`` the synchronizers are bypassed and the raw pins reset the block.

DFI
---

DFI runs at a 1:1 ratio on ``clk``, one command per cycle, with the CA word of
both clock halves in ``dfi_address``. Every DFI output comes straight from a
register, and the inputs (``dfi_init_complete`` and the PHY update request)
must be synchronous to ``clk``. Read and write data and their latencies are
between the PHY and the data path. The data path gets each column command on
the issue bus in the same cycle as it appears on DFI.

NoC ports and pin order
-----------------------

Each port is valid and ready on ``clk``. Ready is registered and low while the
core is in reset. A completion has no ready, because the NoC always accepts
it. Tags return in issue order, so an initiator must keep the IDs of its
outstanding requests unique on its port. One tag register drives all eight
``noc_<p>_cpl_tag`` buses, so a port must sample its tag only with its own
``cpl_valid``.

The north pins run west to east in the order below, spread evenly over the
core width at an average of 0.281 um and alternating between M5 and M7.
Inside a group the signals follow the order of the interface's port list,
and the bits of a bus run from the most significant bit in the west.

========  ===================  ==============================================  ===============
position  group                signals                                         x (um)
========  ===================  ==============================================  ===============
1 to 4    ports 0 to 3         ``disp``, ``cam``, ``gpu``, ``cpu``, each       1.2 to 89.5
                               ``req_valid``, ``req_ready``, ``req_data``,
                               ``cpl_valid``, ``cpl_tag``
5         issue bus            ``dp_issue_valid``, ``write``, ``port``,        89.9 to 102.8
                               ``id``, ``rank``, ``bank``, ``row``, ``col``,
                               ``last``, ``ap``
6 to 9    ports 4 to 7         ``vid``, ``npu``, ``dsp``, ``sys``, in the      103.1 to 191.6
                               same order as ports 0 to 3
========  ===================  ==============================================  ===============

The DFI pins are on the south edge, and AXI4-Lite, clocks, resets and scan
on the west edge. The layers and pitch of every group are given in Pins and
port timing below, and the exact positions are in the LEF.

Port budgets
------------

The block is timed with the input and output delays of the specification
(Port budgets), so the SoC's logic and wire to each port must fit in the
rest of the cycle. Budgets count from the mean clock arrival at the block's
port registers (see Clocks). Ports are assumed to be driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The Liberty views leave the
driving cell out and time each port from an ideal edge, so the top adds its
own driver. A top that loads the outputs harder must time them again from
the views.

Pins and port timing
--------------------

The figures below are read from the hand-off views by the views check on the
build of r11 (``make check-views``, which passes). Pin figures come from the
LEF, and timing figures from the Liberty models linked under a wrapper, at SS
(0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C).

Every signal pin is a rectangle on the block edge, 0.6 um deep, 0.024 um wide
on M4 and M5 and 0.032 um wide on M6 and M7. Positions run along the edge
from the die's south-west corner, in x on the north and south edges and in y
on the west edge. The mean pitch is taken between neighbouring pins of a
group, and the closest pitch between neighbours on one layer.

The timing figures are measured from the clock edge at the block's clock
pin:

* setup, how long before the edge an input must be stable;
* hold, how long after the edge it must stay;
* clock to output, from the edge to the output pin, late at SS and early at
  FF.

Clock pins and inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded
with 10 fF, the parent applies the 5% derate of the specification (Timing
targets and results), and clock uncertainty is not included. Each figure is
that of the worst port of its interface, and the model agrees with flat
timing of the final layout within 1.1 ps on every port at every corner.

Note that the clock-to-output arcs of the models carry no derate, while
their setup and hold checks already hold the block's own derates. The parent
must therefore derate the block's instance like any cell, with the 5% cell
delay derate, and must not derate its checks. Without that derate the late
clock to output read 18 to 34 ps short at SS and the early one 17 to 27 ps
long in run ``runs/r06_handoff_views.rst``, which hides setup and hold misses
at the parent.

NoC ports
~~~~~~~~~

==========================  ============================  ========================
figure                      value                         worst port
==========================  ============================  ========================
edge and layers             north, M5 and M7
pins                        632, x = 1.212 to 191.580 um
mean pitch                  0.281 um (whole north edge)
closest pitch on one layer  0.096 um
setup at SS                 249.2 ps                      ``noc_vid_req_data[0]``
hold at SS                  174.1 ps                      ``noc_npu_req_data[26]``
hold at FF                  114.5 ps                      ``noc_npu_req_data[38]``
clock to output at SS       731.7 ps                      ``noc_npu_req_ready``
clock to output at FF       195.1 ps                      ``noc_cpu_cpl_valid``
==========================  ============================  ========================

Issue bus
~~~~~~~~~

==========================  ============================  ===================
figure                      value                         worst port
==========================  ============================  ===================
edge and layers             north, M5 and M7
pins                        47, x = 89.916 to 102.828 um
mean pitch                  0.281 um
closest pitch on one layer  0.128 um
clock to output at SS       644.5 ps                      ``dp_issue_col[4]``
clock to output at FF       194.1 ps                      ``dp_issue_valid``
==========================  ============================  ===================

The late clock to output of the issue bus rose from 493.1 ps in run r06 to
644.5 ps in the build of r11. Only ``dp_issue_col[4:1]`` and ``dp_issue_ap``
lie above 500 ps, and their early arrival rose with it. The outputs still
meet their 450 ps budget in sign-off, with +385.8 ps on ``dp_issue_col[4]``
at SS, and the worst output there is a NoC ready with +243 ps.

The cause is the repeaters on the issue nets, not the placement of the
registers. The issue registers sit in the command generator beside the DFI
pins on the south edge, and each output crosses about 85 um of the die to its
pin on the north edge, in r06 as in r11. Timing-driven global placement
buffers these long nets, and its choice differs from build to build. In r06
one ``BUFx3`` drove the wire of each of these outputs but ``dp_issue_rank``,
which had none. In the build of r11 it put a pair of ``INVx1`` cells on each
of ``dp_issue_col[4:0]``, ``dp_issue_rank`` and ``dp_issue_ap``, and repair
added a ``BUFx2`` for slew on ``dp_issue_col[3:0]``. On ``dp_issue_col[4]``
the pair sits 48 um and 76 um up the die, so the synthesized ``INVx1`` behind
the register drives 48 um of wire alone. No later repair changes these cells,
because the outputs have more than 350 ps of slack. The clock also reaches
the register 17 ps later, and the mean arrival of the whole ``clk`` tree at
SS is 13 ps later than in r06 (221.9 against 234.7 ps in the same sessions).

==================================  ==========  ==========
``dp_issue_col[4]`` at SS           r06         r11
==================================  ==========  ==========
clock at the register               241.9 ps    258.5 ps
register, clock to ``QN``           94.8 ps     95.8 ps
synthesized ``INVx1`` and its wire  35.8 ps     103.8 ps
placement repeaters and wires       76.9 ps     146.4 ps
port buffer and pin                 41.1 ps     39.0 ps
clock to output                     490.5 ps    643.5 ps
==================================  ==========  ==========

The table is flat timing of each final layout with ``func.sdc`` and the
layout's own extraction, one corner a session, as the views check times it
(``runs/r13_issue_bus_and_clock_report.rst``). Sign-off's extraction of r11
gives the same cells::

  Fanout    Cap   Slew  Delay   Time   Description
                        260.1  260.1   clock network delay (propagated)
       2    1.3   37.6   94.1  354.2 v u_cmd_gen.dp_issue_col[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       2   11.0  172.2   88.7  442.9 ^ _059751_/Y (INVx1_ASAP7_75t_R)
       1    5.7   98.8   99.8  542.7 v rebuffer1130/Y (INVx1_ASAP7_75t_R)
       1    2.1   56.5   49.4  592.1 ^ rebuffer1131/Y (INVx1_ASAP7_75t_R)
       1   10.5   42.7   37.1  629.2 ^ output5208/Y (BUFx3_ASAP7_75t_SL)
                               631.4   data arrival time
                               385.8   slack (MET)

Release 1.1 leaves the figure as it is. Its ECO moves no 1.0 cell and
changes no logic of the command generator, and the views check of the 1.1
layout reads 644.6 ps at SS for ``dp_issue_col[4]`` in the model and 643.6 ps
in the layout, against 644.5 and 643.5 ps on 1.0 (``make eco-check-views``,
record ``runs/r15_eco_release_1v1.rst``). A later layout could win back most of
the 136 ps of the data path with a slew limit on these nets in the layout
constraints, so that repair sizes the repeaters.

DFI
~~~

The worst DFI input paths of the closed layout end at ``clk`` registers, in
the refresh unit for setup and in the select for hold (sign-off of r11). Paths
from the DFI inputs into the AXI4-Lite read data, on ``cfg_clk``, carry the
further 30 ps that ``func.sdc`` adds between the two clocks, and in run r06
they were the worst.

==========================  ============================  =====================
figure                      value                         worst port
==========================  ============================  =====================
edge and layers             south, M5 and M7
pins                        24, x = 85.836 to 106.960 um
mean pitch                  0.918 um
closest pitch on one layer  1.536 um
setup at SS                 125.2 ps                      ``dfi_init_complete``
hold at SS                  151.2 ps                      ``dfi_phyupd_req``
hold at FF                  103.5 ps                      ``dfi_phyupd_req``
clock to output at SS       539.3 ps                      ``dfi_init_start``
clock to output at FF       191.5 ps                      ``dfi_address[11]``
==========================  ============================  =====================

AXI4-Lite
~~~~~~~~~

The AXI4-Lite ports are timed on ``cfg_clk``.

==========================  ============================  ==================
figure                      value                         worst port
==========================  ============================  ==================
edge and layers             west, M4 and M6
pins                        112, y = 11.436 to 81.168 um
mean pitch                  0.628 um
closest pitch on one layer  0.768 um
setup at SS                 677.9 ps                      ``axil_araddr[9]``
hold at SS                  171.8 ps                      ``axil_awvalid``
hold at FF                  115.7 ps                      ``axil_wdata[8]``
clock to output at SS       660.2 ps                      ``axil_arready``
clock to output at FF       201.2 ps                      ``axil_rdata[5]``
==========================  ============================  ==================

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================  =====================
pins                   edge  layer  y (um)              in the model
=====================  ====  =====  ==================  =====================
``clk``                west  M4     81.660              clock pin
``cfg_clk``            west  M6     82.448              clock pin
``rst_n``              west  M4     83.052              setup check only
``cfg_rst_n``          west  M6     83.664              setup check only
``scan_in``,           west  M4,    1.404 to 94.992     setup and hold,
``scan_out``,                M6     (34 pins)           clock to output
``scan_en``,                                            ``scan_en`` and
``test_mode``                                           ``test_mode`` untimed
=====================  ====  =====  ==================  =====================

The resets carry the 1,250 ps bound of ``func.sdc`` as a setup check and no
hold check, since they are asserted and released with no relation to the
clocks (see Resets). ``scan_en`` and ``test_mode`` are held low in functional
use and have no arc. The inputs that the block does not read have no arc
either: ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``, ``axil_arprot``,
``axil_awprot``, ``dfi_phyupd_type`` and bits 47 and 48 of every
``noc_<p>_req_data``.

Supply pins and obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9 only, where the block's M9 straps lie
under the bump landings of ``flow/bumps.csv``. Each landing holds six or
seven strap pieces of its own net, 1.9 um wide and 20 um long, which cover 57
to 66% of its 20 um square. No supply pin lies outside a landing, and no
landing holds a pin of the other net. The obstructions cover the whole die
on M1 to M9, every layer that the block uses, so the parent routes nothing
over the block and reaches the signal pins at the edge only.

Bumps and power grid
--------------------

The bump map is fixed by the package. Bumps sit on a 50 um grid from 25 um
in x and y off the die's south-west corner, VDD and VSS alternating along
rows and columns. Each lands on the block's M9 on a pad 20 um square, and
the block's VDD and VSS pins are the M9 straps inside the landings of their
rail.

The grid runs from the M9 landings down through M8, M7, M6 and M5 straps to
the M1 and M2 rails. Each SRAM also has M5 straps of its own, two of each
rail (one VSS strap on ``g_ingress[1]``), joined to every M4 supply stripe of
their rail. M8 and M9 carry power only, and signals stay on M2 to M7. The
grid is frozen at commit 9eeff0c (see the README).

``make bump-grid`` writes the bump-to-grid description,
``build/pnr/bump_grid.csv``, from the final layout. For each bump of
``flow/bumps.csv`` it gives the net, centre and landing, the M9 straps of its
rail that the landing meets, the M8-to-M9 and M7-to-M8 vias beneath the
landing and the current that the bump carries. The current comes from the IR
solution at 1.25 times the peak workload's power with each SRAM at 2.0 mW,
and the check fails unless each rail's bumps add up to the rail's current.
The table below is from the build of r11, with the power of its sign-off
run.

====  =====  ==========  ======  =================  ===============  ==========
bump  net    x, y (um)   M9      vias M8 to M9      vias M7 to M8    current
                         straps  (cuts)             (cuts)           (mA)
====  =====  ==========  ======  =================  ===============  ==========
r0c0  VDD    25, 25      7       21 (5,712)         3 (504)          10.50
r0c1  VSS    75, 25      7       24 (6,528)         8 (1,344)        13.08
r0c2  VDD    125, 25     7       21 (5,712)         6 (1,008)        12.34
r0c3  VSS    175, 25     7       28 (7,616)         8 (1,344)        7.49
r1c0  VSS    25, 75      7       21 (5,712)         6 (1,008)        14.68
r1c1  VDD    75, 75      7       25 (6,800)         8 (1,344)        18.50
r1c2  VSS    125, 75     7       18 (4,896)         6 (1,008)        18.01
r1c3  VDD    175, 75     6       21 (5,712)         8 (1,344)        11.92
====  =====  ==========  ======  =================  ===============  ==========

Each rail draws 53.26 mA in this case. The bumps in the middle of the north
row carry the most, because they feed the ingress SRAMs.

Power and IR budget
~~~~~~~~~~~~~~~~~~~

Static drops of the package, the bumps and the block's grid add, so the
specification's 3% per rail at 1.25 times peak power is shared:

* the block takes 2.7% (18.9 mV at 0.7 V), from the M9 landings to the cells,
  with each SRAM at 2.0 mW;
* the package and bumps get 0.3% (2.1 mV) per rail. At the currents above
  that is at most 0.11 ohm from the package plane to bump r1c1 and about
  39 mohm for the four bumps of a rail together.

The SoC must hold the package to its share at these currents.

================================================================  =======  =======  =====
IR drop                                                           VDD      VSS      limit
================================================================  =======  =======  =====
1.25 x peak power, each SRAM at 2.0 mW (37.3 mW)                  1.70%    1.46%    2.7%
1.25 x peak power, SRAMs at Liberty plus ``macro_mw`` (41.5 mW)   1.89%    1.50%    3%
peak power, sign-off (33.2 mW)                                    1.44%    1.23%    2.4%
================================================================  =======  =======  =====

The peak workload saturates all eight ports with one- and two-burst requests
at 80% row reuse, with refresh running. Its power is taken over the saturated
window from 1.3 to 20.2 us and is 33.2 mW at TT, of which the ten SRAMs draw
23.4 mW. The first two rows are from our solver on the final layout of r11,
with every instance matched to the sign-off power report. The third is the
sign-off ``ir`` check of the same layout, which scales to 1.80% and 1.54% at
1.25 times power. All are estimates, because the SRAM power rests on a
typical-only model.

.. figure:: ../runs/ir_map.png
   :width: 700
   :alt: static IR drop of VDD and VSS at 1.25 times peak power

   Static drop of VDD (top) and VSS (bottom) at 1.25 times the peak
   workload's power, each SRAM at 2.0 mW, an estimate (closed layout of
   r11). Worst points: VDD 11.9 mV (1.70%) on the north-west ingress SRAM,
   VSS 10.2 mV (1.46%) on the north-east one.

Hand-off views
--------------

``make`` builds the GDS, netlist, SPEF, LEF and the Liberty models at the three
corners from the routed database in ``build/pnr``. ``make handoff`` runs the
views check, then copies every view into ``build/handoff`` with
``manifest.csv``, which gives each file's SHA-256, size and source, the make
stage and log that made it, the commit, and whether the working tree was
clean. The IR map and the bump-to-grid description need the power report of
a whole sign-off run, so ``make handoff`` takes them from ``make ir-map``
(``build/pnr/ir_map.png``) and ``make bump-grid``
(``build/pnr/bump_grid.csv``) and stops if either is missing.

==========================  =====================  ==========================================
file                        stage                  contents
==========================  =====================  ==========================================
``macrame_msch.gds``        ``gds``                the routed block. The SRAMs are the kit's
                                                   abstract memories and are empty in GDS
``macrame_msch.v``          ``finish``             the routed netlist with the scan chains,
                                                   without fill and tap cells
``macrame_msch.spef``       ``finish``             parasitics of the routed block, from the
                                                   kit's one set of extraction rules
``macrame_msch.lef``        ``views``, SS session  the abstract: outline, signal pins,
                                                   supply pins on M9 and obstructions
``macrame_msch_slow.lib``,  ``views``, one corner  timing models of ``func`` at SS, FF and
``_fast.lib``,              a session              TT, from the routed parasitics. They
``_typical.lib``                                   hold no power data
``func.sdc``,               committed              the constraints of both modes as written.
``shift.sdc``                                      Their port budgets use a helper of the
                                                   sign-off command
``func_views.sdc``          ``views``              ``func.sdc`` without its driving cells,
                                                   as the models were timed
``macrame_msch_slow.sdc``,  ``views``, one corner  the same constraints as each session
``_fast.sdc``,              a session              resolved them. They name register pins of
``_typical.sdc``                                   the routed netlist and read with it
``ir_map.png``              ``ir-map``             the static IR map of the grid, an
                                                   estimate
``bump_grid.csv``           ``bump-grid``          the bump-to-grid description
``views_check.txt``         ``check-views``        the report of the views check
==========================  =====================  ==========================================

The models are written from an SDC without the ports' driving cell, each in
a session with one corner loaded, so that no driver and no other corner's
clock-to-output enters the arcs. Figures that rest on the SRAMs' power, the
IR map among them, are estimates, because the SRAM has a typical model only.
The worst path of every interface starts and ends at flops, so the port
figures above do not rest on that model.

The views check (``make check-views``, part of ``make signoff``) reads the
views as the parent would and fails on any miss:

* The LEF is read with the kit's technology LEF. Its size must equal the die
  of the final DEF, every signal pin must lie on the edge given above, the
  supply pins must be on M9 across every landing of their net, and the
  obstructions must cover the whole die on every layer that the final DEF
  uses. LEF, models and routed netlist must have the same ports.
* Each Liberty model is linked under a wrapper netlist written from the LEF's
  pin list, with the kit's cell models of the same corner and the clocks,
  uncertainties, derates, case analysis, drive and load of ``func.sdc``.
  ``clk`` and ``cfg_clk`` must be its clock pins, and every port that flat
  timing of the final layout times must have its setup and hold check or its
  clock-to-output arc.
* The same figures are taken from flat timing of ``final.odb`` with
  ``final.spef`` and ``func.sdc``, one corner a session. In both, every port
  is timed from its clock pin with no outside delay, so only the block's own
  part is compared. The worst port of each interface, and every port, must
  agree within 3 ps. The two differ only by the model's table interpolation
  and the lumped pin load under the port driver, and 3 ps is well under the
  8 ps hold uncertainty of the parent's paths.

The check's bad case (``make check-views-case``) moves ``dfi_cs[0]`` to the
north edge and cuts the setup arc of ``noc_disp_req_valid`` from the SS
model (``tests/cases/views_broken.py``), and passes only when the check
reports exactly those two misses.

Not checked:

* No parent design has read the views, placed the block or routed to it.
  Whether a parent's router reaches the pins through obstructions that also
  cover them was not tried.
* The models cover ``func`` only. Scan shift at the parent rests on the
  block's own sign-off in ``shift``.
* The LEF declares ``clk`` and ``cfg_clk`` as signal pins, not clock pins.
* The views check reads the LEF against the DEF, not against the GDS, and
  does not read the IR map or the bump-to-grid description.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` and ``test_mode``. Flops of ``clk`` and of ``cfg_clk`` are in
separate chains: chain 8 holds the 567 ``cfg_clk`` flops in the build of
r11, and the other 15 hold 588 ``clk`` flops each. The chain that holds the
``cfg_clk`` flops can move between builds (it was chain 9 in run r08), so the
tester's patterns must be taken from the stitching report of the build that
is handed off (``build/pnr/scan_chains.txt``), which lists each chain in
order. In shift both
clocks run at 100 MHz from the tester, ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` holds every clock gate open. In functional use
the SoC must hold ``scan_en`` and ``test_mode`` low.

``scan_en`` is timed in shift like the other core inputs, with 3.0 ns from
the mean ``clk`` arrival at the registers and no hold allowance, so the SoC's
test logic must deliver it within that budget at 100 MHz. ``scan_en`` and
``test_mode`` may change only while both clocks run at 100 MHz or are
stopped, never while the clocks run at their functional rates, because the
block's layout counts their paths over the 10 ns of a shift cycle.

LPDDR5X-7500 grade
------------------

Release 2.0 is the same block for LPDDR5X-7500 parts, with ``clk`` at
937.5 MHz and ``cfg_clk`` at 468.75 MHz. It takes the slot of release 1.0:
the outline, the pins and their order, the bump map, the ten SRAMs' places
and the power grid are those of release 1.0 (``make g7500-check-dropin`` and
``make g7500-check-grid``, and the ``frozen`` check of the grade's sign-off
against the 1.0 layout). Its interface differs only as *Macrame-MSCH
LPDDR5X-7500 interface* says: the clocks, the port budgets at the same
shares of the faster periods, and the timing registers, which software must
write for the part before CTRL.enable, because their reset values are too
short at 1.0666 ns. The hand-off views are in ``build/handoff/2.0`` after
``make handoff``, with the grade's ``func.sdc``.

The grade's peak workload is release 1.0's at 937.5 MHz, with each SRAM at
2.34 mW (2.0 mW scaled by the clock). The package's share of the 3% then
follows from the grade's current in the case with each SRAM at 2.34 mW:

=================================================================  =======  =======  =====
IR drop, release 2.0                                               VDD      VSS      limit
=================================================================  =======  =======  =====
1.25 x peak power, each SRAM at 2.34 mW (44.2 mW, 63.1 mA a rail)  1.99%    1.72%    2.65%
1.25 x peak power, SRAMs at Liberty plus ``macro_mw`` (48.8 mW)    2.19%    1.74%    3%
peak power, sign-off (39.0 mW)                                     1.50%    1.28%    2.4%
=================================================================  =======  =======  =====

At 63.1 mA a rail the package's 39 mohm drops 0.35% (2.5 mV), which leaves
the block 2.65%. The SoC must hold the package to 39 mohm a rail
for this grade, the same resistance as for release 1.0, where the share was
0.3% at the lower current. Figures are from our solver on the grade's final
layout with the power report of its sign-off run (``make g7500-ir-peak``,
``runs/r19_g7500_closure.rst``), and the last row is the sign-off ``ir``
check. All are estimates, since the SRAM power rests on a typical-only
model. The map of the first row is ``runs/g7500_ir_map.png``: the worst
points lie on the north-west ingress SRAM (VDD, 13.9 mV) and the north-east
one (VSS, 12.0 mV), as in release 1.0.

Spare cells (release 2.1)
-------------------------

Release 2.1 is release 2.0 with spare cells in its base layers, and it is
the grade that goes to masks. Ports, pins, outline, bump map, grid, clocks,
constraints and the function are release 2.0's, so it drops into the same
slot; its timing views are its own, written from its layout as release
2.0's were. The spares are 689 cells (82.8 um2): a
lattice of 45 clusters, each a tie-low cell and one INV, BUF, NAND2, NOR2,
AND2, OR2, AOI22, OAI22, XOR2 and ``clk`` scan flop, within 20 um of every
cell, ``cfg_clk`` flops within 20 um of every configuration register, SLVT
NAND2x2 and NOR2x2 sites within 10 um of the token bucket, select and
grant-loop registers, and one two-input gate beside each TIMING0 to TIMING5
reset bit that a LPDDR5X-7500 part changes (45 bits). The derivation is in
*Macrame-MSCH specification*, Release 2.1: spare cells.

A fix in metal is expected to work as follows:

* The fix is mapped onto the nearest free spares of the kinds it needs.
  Their names (``spare_<cluster>_<kind>``) go into the ``except`` list of the
  fix's ``[frozen]`` table, whose ``base_layers`` hold every other cell.
* A spare's inputs are cut from its cluster's tie net and wired to the new
  signals, and its open output to the load. A new register uses a spare flop
  of its own clock, which is already balanced on the clock tree and in a
  scan chain, so the scan checks need no rework.
* An RVT gate 20 um away costs a path about 105 ps at SS and an SLVT gate
  10 um away about 44 ps. Cones with less slack than the cheapest insertion
  are listed by the reach report (13 endpoints of the command queue's
  rescan on the final layout, 61.1 to 81.3 ps). A fix there is a new base,
  not a metal change.
* The new TIMING reset values need one of the extras per changed bit, an
  OR2 where the bit sets and an AND2 where it clears, placed beside their
  registers.
* The fix starts from a rebuild of 2.1 that matches ``g7500/base_2.1.csv``
  (``make g7500s-base-check``), the digests of the DEF, netlist and GDS that
  went to masks, with the tool versions that built them. The hand-off
  folder ``build/handoff/2.1`` holds the same digests in ``base.csv``.

The package's share and the IR limits are release 2.0's. On the 2.1 layout
(``make g7500-ir-peak G7500_RELEASE=2.1``, power report of the 2.1 sign-off
run, ``runs/r21_release_2v1_hold_and_rebuild.rst``):

=================================================================  =======  =======  =====
IR drop, release 2.1                                               VDD      VSS      limit
=================================================================  =======  =======  =====
1.25 x peak power, each SRAM at 2.34 mW (44.3 mW, 63.3 mA a rail)  2.00%    2.00%    2.65%
1.25 x peak power, SRAMs at Liberty plus ``macro_mw`` (49.0 mW)    2.20%    2.11%    3%
peak power, sign-off (39.2 mW)                                     1.51%    1.43%    2.4%
=================================================================  =======  =======  =====

Release 2.1's ECO stage mends only the hold ends that miss its 10 ps
margin, where release 2.0's also padded ends that met it. Its sign-off hold
at FF is +9.0 ps (release 2.0: +11.4 ps), so a parent's flat timing, which
reads hold inside a block a few ps worse than the block alone, should
expect less in hand at the block's scan and data inputs than with release
2.0's views; the 2.1 views carry the 2.1 figures.

The VSS drop rose from 1.72% to 2.00% in the first row. Its worst point is
now a clock buffer east of RAM B at (119.6, 18.4) um, where release 2.0's was
on the north-east ingress SRAM. The map is ``runs/g7500s_ir_map.png``.

Metal change (release 2.2)
--------------------------

Release 2.2 is the 2.1 base with TIMING0 to TIMING5 reset to a LPDDR5X-7500
part's values, made in metal only. Ports, pins, outline, bump map, grid,
clock trees, scan chains, constraints and every cell are release 2.1's, so
the block drops into the same slot and the base layers already on order
stay valid. What software sees after the joint reset is in *Macrame-MSCH
LPDDR5X-7500 interface*, Reset values of release 2.2.

Masks to be remade, from the mask report of the 2.2 GDS against the 2.1
GDS (``build/handoff/2.2/masks.txt``):

=======  ======================================================
mask     change
=======  ======================================================
V1       cuts added and removed
M2       wires added and removed
V2       cuts added and removed
M3       wires added and removed
V3       cuts added and removed
M4       wires added and removed
=======  ======================================================

Every other layer is release 2.1's: the base layers up to V0 and M1, which
the change leaves alone because each new V1 lands inside a cell pin, and
V4 to M9. The hand-off folder ``build/handoff/2.2`` holds the views, the
digests of the 2.2 DEF, netlist and GDS (``digests.csv``) and the list of
masks. The timing views are written from the 2.2 layout; the abstract
(LEF) has the same pins and obstructions as release 2.1's, listed in
another order.

The change used 46 of the 689 spares: the 45 TIMING extras and the OR2 of
lattice cluster l16, which makes the complement of ``both_reset``. A later
fix in the configuration registers' area finds the nearest unused OR2 up
to 33.8 um away and the nearest complete cluster up to 34.8 um away (the
reach report's areas left by used spares); every other kind and area is
within its 20 um as in release 2.1.

Power budget (release 3.2)
--------------------------

Release 3.2 is the grade's current release: release 3.0's ports, registers
and reset values with the nine mends and the auto-precharge hold on the last
burst only, laid out afresh in the same slot with the same grid, bump map
and SRAM places (``make g7500-check-dropin`` and ``make g7500-check-grid``
with ``G7500_RELEASE=3.2``). Figures are from the sign-off's power at TT on
the peak workload (all ports saturated) and on an idle window (the start of
the refresh run, 1,268 ns: channel enabled, no requests, the recovery's wait
and per-bank refresh), split by ``make power-breakdown``
(``runs/r25_releases_1v3_3v2_ap_hold.rst``):

=============================================  =========  =========
group, mW                                      3.2 peak   3.2 idle
=============================================  =========  =========
SRAMs by Liberty                               4.867      1.289
clock tree buffers                             2.794      2.770
clock gates                                    0.379      0.283
register clock pins                            3.069      2.938
register internal                              0.724      0.090
combinational                                  2.597      0.439
leakage                                        0.135      0.146
logic and clock                                9.699      6.666
total at Liberty                               14.566     7.955
sign-off ``power_mw`` (SRAMs plus 2.17 mW      36.267     n/a
each)
=============================================  =========  =========

For the SoC's budget a channel draws 9.7 mW of logic and clock at the peak
and 6.7 mW when idle, plus its ten SRAMs at the accounting's 2.34 mW each
at the peak; the idle figure counts each SRAM at its Liberty power with its
clock running and no access. The idle window has a REFpb every 85 cycles
after the recovery, above the steady rate of one every 97, so the idle
figures are on the high side. All SRAM figures are estimates.

IR drop at the peak, on the 3.2 layout with the power report of its
sign-off run (``make g7500-ir-peak G7500_RELEASE=3.2``):

=================================================================  =======  =======  =====
IR drop, release 3.2                                               VDD      VSS      limit
=================================================================  =======  =======  =====
1.25 x peak power, each SRAM at 2.34 mW (41.4 mW, 59.1 mA a rail)  1.97%    1.72%    2.67%
1.25 x peak power, SRAMs at Liberty plus ``macro_mw`` (45.3 mW)    2.15%    1.73%    3%
peak power, sign-off (36.3 mW)                                     1.47%    1.27%    2.4%
=================================================================  =======  =======  =====

At 59.1 mA a rail the package's 39 mohm drops 0.33%, which leaves the block
2.67%; the SoC's package limit of 39 mohm a rail stays as for release 2.0.
The hand-off folder ``build/handoff/3.2`` (``make g7500lp-handoff``) holds
the views, the IR map, the bump table and the digests of the 3.2 DEF,
netlist and GDS, which ``g7500lp/base_3.2.csv`` pins for a later metal fix.
Its spares are 2.1's plan without the TIMING extras (611 cells, 76.0 um2),
and the reach report finds 5 endpoints beyond a one-gate insertion, within
its bound of 13.

Not run
-------

What the SoC receives rests on the block's own checks. These were not run:

* No parent design has read the views, placed the block or routed to it.
* The SRAM has typical views only. Its timing, its power and every IR figure
  that rests on them are estimates.
* The timing models cover ``func`` only.
* No DRC deck of the kit ran beyond the one that the sign-off command runs,
  and that one covered 40 of the die's 200 windows.
* Nothing has been built in silicon, and no package model was used. The IR
  figures take ideal supplies at the bumps.
