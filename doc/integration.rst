Macrame-MSCH integration notes
==============================

Macrame-MSCH is the command scheduler of one LPDDR5X-6400 x16 channel, and
the SoC places four identical copies. Each is a flat ASAP7 block,
``macrame_msch``, with NoC ports and the issue bus on its north edge, DFI on
its south edge, and AXI4-Lite, clocks, resets and scan on its west edge. Its
ports, registers and behaviour are defined in *Macrame-MSCH interface*, and
its floorplan, grid and budgets are derived in *Macrame-MSCH specification*.
These notes list what the SoC must provide and what it gets.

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

The block's clock insertion delay is in its Liberty views. The ``cfg_clk``
tree inside is balanced to the ``clk`` tree at the registers where they meet.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. Each can be asserted at any time,
with no relation to its clock, and released at any time. Each is passed
through two flops of its own clock inside the block, for assertion and
release alike, so the top needs no synchronizer of its own.

====================  ============================================================
case                  what the SoC must do
====================  ============================================================
``rst_n`` alone       reset the NoC initiators with the core, because the block
                      drops queued requests without completions. DFI and the
                      DRAM stay up. The block recovers the DRAM state by itself
``cfg_rst_n`` alone   reset the AXI4-Lite master. Traffic and refresh go on
both together         power-on and full reset. Hold both low together for at least
                      four ``cfg_clk`` cycles so that the DRAM-control registers
                      see them together. The scheduler stays disabled until
                      software sets it up
====================  ============================================================

The reset of each domain is defined in the interface (Resets). In
``test_mode`` the synchronizers are bypassed and the raw pins reset the block.

DFI
---

DFI runs at a 1:1 ratio on ``clk``, one command per cycle, with the CA word of
both clock halves in ``dfi_address``. Every DFI output comes straight from a
register, and the inputs (``dfi_init_complete`` and the PHY update request)
must be synchronous to ``clk``. Read and write data and their latencies are between the PHY
and the data path. The data path gets each column command on the issue bus
in the same cycle as it appears on DFI.

NoC ports and pin order
-----------------------

Each port is valid and ready on ``clk``. Ready is registered and low while the
core is in reset. A completion has no ready, because the NoC always accepts
it. Tags return in issue order, so an initiator must keep the IDs of its
outstanding requests unique on its port.

The north pins run west to east in this order, at 0.192 um on M5, each group
centered over its slot in the north band. Inside a group the signals follow
the order of the interface's port list, and the bits of a bus run from bit 0
in the west.

========  ===================  ==============================================
position  group                signals
========  ===================  ==============================================
1 to 4    ports 0 to 3         ``disp``, ``cam``, ``gpu``, ``cpu``, each
                               ``req_valid``, ``req_ready``, ``req_data``,
                               ``cpl_valid``, ``cpl_tag``
5         issue bus            ``dp_issue_valid``, ``write``, ``port``,
                               ``id``, ``rank``, ``bank``, ``row``, ``col``,
                               ``last``, ``ap``
6 to 9    ports 4 to 7         ``vid``, ``npu``, ``dsp``, ``sys``, in the same
                               order as ports 0 to 3
========  ===================  ==============================================

The exact pin positions are in the LEF.

Port budgets
------------

The block is timed with the input and output delays of the specification
(Port budgets), so the SoC's logic and wire to each port must fit in the
rest of the cycle. Budgets count from the mean clock arrival at the block's
port registers. Ports are assumed to be driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF. A top that drives or loads them harder must time them
again from the block's Liberty views.

Bumps and power grid
--------------------

The bump map is fixed by the package. Bumps sit on a 50 um grid from 25 um
in x and y off the die's south-west corner, VDD and VSS alternating along
rows and columns. Each lands on the block's M9 on a pad about 20 um square.

====  =====  ===========
bump  net    x, y (um)
====  =====  ===========
1     VDD    25, 25
2     VSS    75, 25
3     VDD    125, 25
4     VSS    175, 25
5     VSS    25, 75
6     VDD    75, 75
7     VSS    125, 75
8     VDD    175, 75
====  =====  ===========

The block's grid runs from the M9 landings down through M8, M7, M6 and M5
straps to the M1 and M2 rails. M8 and M9 carry power only, and signals stay
on M1 to M7. The same map, with each landing's net, centre and size, is
kept in machine-readable form in ``flow/bumps.csv``, which the hand-off
carries as the bump-to-grid description.

IR budget
~~~~~~~~~

Static drops of the package, the bumps and the block's grid add. The block
takes at most 3% of the supply per rail at 1.25 times its peak-workload
power, measured from the M9 landings to the cells. The SoC's budget must hold
that 3% for the block and give the package and bump drop its own share. The
hand-off carries the block's IR map and its peak power, which is planned at
about 60 mW. Both rest on a typical-only SRAM model and are estimates.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, and each rests on
the same routed database.

==========================  ====================================================
view                        contents
==========================  ====================================================
GDS                         the routed block. The SRAM cells are the kit's
                            abstract memories and are empty in GDS
LEF                         the abstract, with outline, pins, obstructions on
                            M1 to M7 and the power pins on M9
Liberty                     the block's timing model at SS and at FF, in
                            ``func``
netlist                     the routed Verilog netlist with the scan chains
SPEF                        parasitics of the routed block
SDC                         ``func`` and ``shift`` constraints
IR map and peak power       static drop per rail at 1.25 times peak power
bump-to-grid description    ``flow/bumps.csv``
==========================  ====================================================

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` and ``test_mode``. Flops of ``clk`` and of ``cfg_clk`` are in
separate chains. Chain lengths come from the stitching report of the build.
In shift both clocks run at 100 MHz from the tester, ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` holds every clock gate open. In
functional use the SoC must hold ``scan_en`` and ``test_mode`` low.
