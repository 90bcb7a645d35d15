Macrame-MSCH specification
==========================

Macrame-MSCH is the command scheduler of one LPDDR5X-6400 x16 channel with
two ranks of 16 banks. It is one of four identical channel schedulers on the
SoC. Requests arrive on eight NoC ports, wait in per-port FIFOs and a shared
command queue, and leave as one DRAM command per 800 MHz cycle on DFI at a
1:1 clock ratio. Read and write data never pass through the block. The data
path learns of each column command from the issue bus, and each port gets a
completion tag once its request has been issued in full. The block is
hardened flat in ASAP7 as the single level ``macrame_msch``, which is also
the top module.

What is seen at the ports and registers, with every ordering outcome and
every DRAM timing rule, is defined in *Macrame-MSCH interface*. This note
covers how the block is built, clocked, placed and powered, and how it is
verified. The port arbitration, priority groups, aging and reordering follow
the "DDR3 memory controller overview" article (sections "Core Controller
Module" and "Command queue"), applied here to LPDDR5X commands.

Data flow
---------

A request moves from north to south through the block, in the same order as
the floorplan:

* The port's input register accepts the word and replaces its latency budget
  by a deadline stamp, so no time base crosses the port.
* The word is written into the port's request FIFO, one ``fakeregfile_64x64``
  a port, and read back into a head register, where the bandwidth regulator
  decides whether it may leave.
* The port arbiter moves one head a cycle into the command queue.
* The queue keeps the scheduling fields of each entry in flops and the rest in
  two payload SRAMs (RAM A and RAM B) at the entry's index. It registers each
  bank's best row hit and best row miss as bank candidates.
* The select grants one command a cycle among the bank candidates, the
  refresh unit's requests and WCK sync, against the bank tracker's readiness.
* The command generator reads the payload of column grants, encodes the
  command and drives DFI, the issue bus and the completion tags.

The configuration registers sit on ``cfg_clk`` and are read directly by the
core, because the two clocks are synchronous.

Units
-----

Each unit is one module in ``rtl/``. SRAMs, clock gates and reset
synchronizers are reached only through their wrappers (``msch_sram_2p``,
``msch_clock_gate`` and ``msch_reset_sync``).

=====================  ======================================================  ============
unit                   function                                                cells (est.)
=====================  ======================================================  ============
``msch_ingress`` (x8)  input register and deadline stamp, token-bucket          8 x 1,200
                       regulator, request FIFO in its own SRAM, head and
                       skid register
``msch_port_arb``      one winner a cycle among the eight heads, by priority   1,500
                       group, round robin inside a group, time-controlled
                       group disabling
``msch_cmd_queue``     ``QUEUE_DEPTH`` entries, payload RAM A and B, bank       18,000
                       candidates, same-row chains, time base ``now4``
``msch_bank_tracker``  per bank state, open row and timers, per rank            9,000
                       turnaround, four-activate window, refresh spacing and
                       WCK state, registered readiness vectors
``msch_select``        the grant loop and its key                               6,000
``msch_refresh``       per-rank refresh debt, REFpb rotation, postponement     1,000
                       and pull-in
``msch_cmd_gen``       payload read, command encode, DFI, issue bus and        2,500
                       completion tags
``msch_csr``           AXI4-Lite slave, registers and event counters           3,500
=====================  ======================================================  ============

The estimates add up to 51,100 cells, above the planned 50,000. The first
synthesis replaces them (see Sizing).

Pipeline and latency
--------------------

On an idle channel a request accepted at edge 1 has ACT-1 on DFI after edge
9, within the 10 cycles that the interface allows. Every stage below is a
register edge.

====  ======================================================================
edge  stage
====  ======================================================================
1     port input register, deadline stamp
2     FIFO write into the port's SRAM
3     FIFO read address registered
4     head register with the SRAM data, regulator check
5     port arbiter winner registered
6     queue entry written, row-hit bit from the open-row table, bank
      candidate written directly because the bank had none
7     grant
8     payload read and command encode
9     DFI output register, ACT-1 on DFI
====  ======================================================================

One register at most can still be added on this path. The head stage keeps
a skid entry, so a port can hand the arbiter one request a cycle although the
SRAM read takes a cycle. An idle channel is defined in the interface, and
the bound is checked on every request that meets it.

Idle precharge
~~~~~~~~~~~~~~

A row left open after traffic stops would put a PRE and tRPpb in front of the
next miss to that bank, and its ACT-1 would reach DFI at edge 24 in place of
9. So once no port holds a request (``ports_busy`` low, the OR of the eight
ingress ``busy`` outputs) and the queue is empty, the select grants a PRE to
each open bank as its timers allow. These requests rank below every other kind. The channel counts
as idle only once they have finished.

The grant loop
~~~~~~~~~~~~~~

Each grant must see the bank and rank state that the previous grant changed,
so the loop from the readiness flops through the pick to the next state
closes in one cycle. It cannot be pipelined. To fit it, the loop works on
bank candidates rather than entries. The queue picks each bank's best row
hit and best row miss a cycle ahead and registers them, 64 candidates for 32
banks. The lag costs nothing, because a bank that takes a command cannot take
another in the next cycle (tCCD, tRTP, tRCD, tRAS and tRP are all two cycles
or more).

The loop is then the readiness flops, the legality of the 64 candidates
under the rank and bus state, the key, the pick, and the next state of bank,
rank and bus. That is about 23 gate stages. The budget at SS is:

===============================================================  ========
item                                                             ps
===============================================================  ========
clock period                                                     1,250
setup uncertainty                                                -40
clock-to-Q and setup (DFFHQNx1, SS, LVT, 52 + 17)                -69
5% late derate on the data path, 1,141 x 0.05 / 1.05             -54
5% derate on the unshared clock tree (about 150 of 300 ps)       -15
left for logic and wire                                          1,072
===============================================================  ========

That is 47 ps a stage. The per-entry form came to 33 to 48 stages (1,400 to
1,950 ps), which is why the candidates were introduced. We synthesize
``msch_select`` and ``msch_bank_tracker`` at SS before the other units to
confirm the count.

Three things are kept off the loop:

* The row-hit bits are updated from a registered broadcast of every ACT, PRE
  and auto-precharge, one cycle late. This is safe because no column command
  can reach a bank within tRCD of its ACT.
* The readiness vectors are computed a cycle ahead from the counters and the
  current grant.
* The payload RAMs are read from the grant register.

Every command, ACT and PRE included, then reaches DFI two edges after its
grant. Every timer counts from the grant, so the DRAM sees the spacing that
the tracker enforces. ACT takes two DFI slots (ACT-1 and ACT-2), and the
select tracks the command bus so that nothing is granted into the ACT-2
slot. An entry returns to the free list one cycle after its last burst's
payload read, so the read never meets a new write to the same index.

Select key
~~~~~~~~~~

The key order is the interface's (Command selection). It is built from flop
bits only: refresh at its limit, the latched urgent bit, the aged bit, the
class, the row-hit bit and the batch direction. Round robin breaks ties.
Bank-group alternation needs no key bit, because tCCD_L in the readiness
already bars a same-group column two cycles after the last.

A row miss waits while its bank's open row still has a queued hit, unless it
is urgent or aged, or a refresh at its limit needs that bank. That PRE is
exempt from the row-hit rule, and while such a refresh is pending no ACT and
no column command goes to its bank pair.

Same-row chains
~~~~~~~~~~~~~~~

Entries to the same rank, bank and row issue in queue order, reads and
writes alike. Each new entry points at the youngest older entry of its row
and may issue only once that pointer has cleared. A pointer clears when its
predecessor's last burst is granted, never from the valid bit, because the
valid bit drops a cycle later and the index may by then be reused.

The predecessor search skips every entry whose last burst has been granted,
including one granted in the same cycle as the new entry's write. Without
this, a new entry can point at a predecessor whose clearing event has
already passed, and it waits forever.

An urgent or aged entry promotes the head of its chain. This costs no column
slots, because one row is one bank, and tCCD_L spaces its columns anyway. The
bursts of one request issue in column order.

Auto-precharge
~~~~~~~~~~~~~~

The precharge bit asks for RD16 or WR16 with auto-precharge on the last
burst. The bit is dropped when another valid entry hits the same row at the
time of the grant. A column command with auto-precharge is broadcast as a PRE
to its bank, so the row-hit bits clear and the tracker starts the bank's
precharge timing from tWR or tRTP.

Refresh
~~~~~~~

``msch_refresh`` keeps a refresh debt per rank and offers REFpb for the next
bank pair in rotation as a request into the select. It postpones while
traffic is heavy and pulls in only while ``ports_busy`` is low and the queue
is empty. A pull-in on a busy port would delay a new request's ACT by
tpbR2act, past the latency bound. A refresh at its postponement limit heads
the key and closes its pair. Per-rank tpbR2pbR and tpbR2act counters in the
tracker gate both REFpb and ACT readiness.

WCK
~~~

The tracker keeps the WCK state of each rank. A column command to a rank
whose WCK is stopped is not ready. The select then grants a CAS (WCK sync)
in a slot of its own, like any other command, and the column command becomes
ready tWCKSYNC cycles later. WCK stops tWCKIDLE cycles after the rank's last
column command.

Urgency and aging
~~~~~~~~~~~~~~~~~

The time base ``now4`` counts in units of four cycles and is cleared by the
core reset. The input register turns the 16-bit budget into a stamp in the
same units, which spans 262,144 cycles. At queue entry a slack above 16383
means the deadline passed while the request waited in its FIFO, and the
urgent bit is set at once. Otherwise it is set when the slack reaches zero.
It then stays set until the entry leaves. Only display and camera entries
become urgent.

Each entry counts its age in units of 16 cycles and is aged once the count
reaches its class's threshold. This is the aging of the "Command queue"
section of the reference article, which promotes a low-priority command after
a programmable time.

Port arbitration
~~~~~~~~~~~~~~~~

The arbiter follows the arbitration unit of "Core Controller Module":
priority groups by the port's class, round robin inside a group, and a group
disabled for a programmed time once it has won its weight in grants while a
lower group waits. The queue's reordering by bank readiness, row hits and
read or write batching follows the "Command queue" section.

Clocks and resets
-----------------

Clocks
~~~~~~

===========  =========  ==============================================
clock        frequency  source
===========  =========  ==============================================
``clk``      800 MHz    SoC clock, west edge
``cfg_clk``  400 MHz    divided from the source of ``clk`` in the SoC,
                        rising edges aligned with every second ``clk``
                        rising edge
both, shift  100 MHz    tester
===========  =========  ==============================================

The clocks are synchronous and related, and there is no asynchronous domain.
Both are created on their ports and timed together. The ``cfg_clk`` tree is
balanced to the ``clk`` tree's insertion delay at the registers where they
meet.

The rising edges at the two clock ports must lie within 30 ps of each other
at the block edge, in every mode. Timing that creates both clocks at their
ports does not see the skew that the SoC's divider and routing leave, so we
add the 30 ps to the uncertainty of every path between the two clocks. Setup uncertainty on those
paths is 70 ps and hold uncertainty 38 ps. A path between the clocks has
1,250 ps in either direction, which leaves (1,250 - 70 - 69) / 1.05 = 1,058 ps
for logic and wire.

Clock gates (``msch_clock_gate`` around the kit's ICG) enable the queue
entries' payload flops, the bank rows, the ingress pointers and the
configuration registers. Each SRAM's read and write clocks are gated by their
enables. The SRAM clock pins hang on the register tree, not on a tree of
their own.

Resets
~~~~~~

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Each
passes through its own ``msch_reset_sync``, two flops of its own clock with
no asynchronous clear, for assertion and release alike. All logic takes the
synchronized reset as a synchronous reset. This keeps an assertion that lands
just before an edge from reaching some flops a cycle before others, which
could leave a half-cleared command on DFI. No ASAP7 scan flop has an
asynchronous reset in any case.

The DRAM-control registers are reset only when both synchronized resets are
asserted together, so refresh and traffic run on through a configuration
reset alone. What each reset does at the ports is defined in the interface
(Resets). After a core reset alone the tracker knows nothing of the DRAM's
state, so the core waits out tRAS, tWR and tRFCpb and precharges both ranks
before any other command. The time base restarts, and because stamps never
leave the block no port sees the change.

Test bypass
~~~~~~~~~~~

In ``test_mode`` each synchronizer passes its raw reset pin, so the tester
controls reset directly. ``scan_en`` forces every clock gate open.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``. Flops of ``clk`` and of ``cfg_clk`` are never mixed in
one chain, so no shift path crosses between the clocks. The chains are split
between the clocks in proportion to their flop counts. With about 9,000
``clk`` flops and 600 ``cfg_clk`` flops (estimates) that is 15 chains and 1.
The flops are swapped for scan flops after the floorplan and the chains are
stitched by location after a first global placement, by script. Until then
the scan outputs are tied low in the RTL. No chain ends on a synchronizer's
first stage.

In shift both clocks run at 100 MHz and every port has 3.0 ns in and out.

Memories
--------

=========================  =====  ========================================
instance                   count  use
=========================  =====  ========================================
ingress FIFO, one a port   8      64 requests of 64 bits
payload RAM A              1      the request word, at the entry's index
payload RAM B              1      command context (port, pre-encoded
                                  column command, issue-bus fields)
=========================  =====  ========================================

All ten are the kit's two-port ``fakeregfile_64x64``, 8.36 x 28 um in its
LEF (229 um2 in its Liberty), with one read and one write port, both on
``clk``. Its pins are all on the west edge on M4, and its supply stripes are
on M4. It obstructs M1 to M4, so M5 and above can cross it. The kit's
Verilog model has the wrong ports, so the project keeps its own model, and
``msch_sram_2p`` wraps each instance with its clocks gated by the read and
write enables.

The Liberty is typical only. Sign-off derates the macro's delays by 10%, and
every figure that rests on this model is an estimate. Its clock energy is
1.345 pJ on each edge of ``rclk`` and ``wclk``, about 4.3 mW a macro on
ungated clocks. We count each SRAM at 2.0 mW (a read and a write every
cycle), 20 mW for ten, and set the power check's per-macro addition so that
the least used SRAM of the peak workload reaches 2.0 mW. The project's IR
figure is also reported with each SRAM at exactly 2.0 mW.

Sizing
------

``QUEUE_DEPTH`` is the sizing parameter. The payload RAMs have 64 words and
are indexed by entry, so the usable range is 48 to 64. We count cells at the
first synthesis with 64 entries. Above 50,000 cells the depth comes down
toward 48. Below it the depth stays at 64 and the planned size in this note
is corrected, with no logic added.

==================================  ==========================
quantity                            value
==================================  ==========================
cells at 64 entries (estimate)      51,100
cells at 64 entries (synthesis)     entered at first synthesis
``QUEUE_DEPTH``                     64 until then
==================================  ==========================

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle at 52% starting utilization, macros included.

====================================================  ===========
item                                                  value
====================================================  ===========
standard cells, about 50,000 at about 0.14 um2        7,000 um2
macros, 10 x 229 um2                                  2,290 um2
core area at 52%, 9,290 / 0.52                        17,865 um2
core, 2:1                                             189 x 94.5 um
core as planned                                       190 x 95 um
====================================================  ===========

Regions
~~~~~~~

Data flows from north to south:

* The north band, 28 um deep and flush with the core's north edge, holds
  eight port slots in port order, west to east, with a 4 um column for the
  issue-bus registers between slots 3 and 4. That leaves 23.25 um a slot.
  Each slot holds its SRAM at the slot's east side, unrotated, with its pins
  facing the 14.9 um logic column to the west, where the input register,
  FIFO control and regulator sit. The column is wider than 14 um, which a row
  beside a macro needs to get its taps.
* The port arbiter sits below the band.
* The command queue and the select take the center, with the bank tracker
  beside them. This is the densest logic.
* The command generator and refresh sit in the south, with RAM A and RAM B
  flush with the south edge near the center, pins facing the command
  generator.
* The configuration registers, the reset synchronizers and the clock entry
  sit in the west.

Macros sit flush with the core's edges, because rows under 14 um beside a
macro get no tap. Each SRAM input gets room for about five hold buffers.

Pins
~~~~

Pin counts are taken from the interface's pin table.

==========  ======================================================  =====
edge        groups                                                  pins
==========  ======================================================  =====
north       NoC ports (632), issue bus (47)                         679
south       DFI                                                     24
west        AXI4-Lite (112), clocks, resets, scan and test (38)     150
==========  ======================================================  =====

North pins sit on M5 at 0.192 um, every fourth track. A port's 79 pins then
take 15.2 um, centered over its 23.25 um slot, and the 47 issue-bus pins take
9.0 um centered over the column between slots 3 and 4. The groups do not
touch, and no M7 pins are needed. The west edge has 0.63 um a pin on M4. The
pin order is given in *Macrame-MSCH integration notes*.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid and bumps
--------------------

Package bumps sit on a 50 um grid over the block and land on M9. The first
bump is 25 um from the die's south-west corner in x and in y. VDD and VSS
alternate along rows and columns, a checkerboard with VDD at the south-west
bump. Each landing is about 20 um square. At 190 x 95 um that is four columns
in two rows, four bumps a rail, and every column has one bump of each rail.
M9 straps of one rail stop short of the other rail's landings, and M8 joins
the pieces.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps. Over the select region the M5 and M6 pitch is set from the routing
demand, because the lower straps take tracks from exactly the logic of the
grant loop. Across the north band the straps leave the pin tracks on M5 and
M7 free. The grid is designed before timing closure and is not changed after
it.

IR budget
~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times the peak workload's power.
Static drop scales with current, so at the peak workload's own power the
limit is 2.4%, 16.8 mV at 0.7 V.

=====================================================  ==============
item                                                   value
=====================================================  ==============
planned peak power                                     about 60 mW
current per rail at 0.7 V                              86 mA
power density over 190 x 95 um                         3.3 W/mm2
bumps per rail                                         4
share for M8, M9 and their vias                        1.2%, 8.4 mV
share from M7 down to the M1 and M2 rails              1.2%, 8.4 mV
=====================================================  ==============

M8 is thin in this kit (about 0.34 ohm a square) and carries the lateral
current between bumps. With bump columns alternating by rail, VSS west of
x = 75 um is fed from one side only over 75 um of M8, which gives 9.8 mV
(1.4%) at 60 mW on M8 alone. The checkerboard gives every column a bump of
each rail. Inside the bump array no point is then more than about 55 um from
a bump of its rail (50 um along a row and 25 um across). Drop over a
uniformly loaded run grows with the square of its length, so M8 then takes
9.8 x (55 / 75)^2 = 5.3 mV (0.75%). That leaves 3.1 mV of the upper share for
M9 and the vias, with M8 filled close to its spacing limit and the rails
alternating. The die corners lie farther out, up to 79 um from the nearest
VSS bump at the south-west corner, but they carry little load and are fed
from two sides.

The bare grid is checked at the floorplan with a uniform load of 1.25 times
the planned power, with M8 and M9 given their extraction resistance, and
this run decides the corners. The sign-off IR check then runs on the peak
workload's activity.

Port budgets
------------

Each budget counts from the mean clock arrival at the port registers, so
the insertion delay does not take from it. The time left inside is
(period - port delay - 40 ps - flop time) / 1.05, with 17 ps of setup on
inputs and 52 ps of clock-to-Q on outputs. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

===========================  =====  ========  ======  ======  =========  =========
interface                    edge   clock     input   output  left in    left out
===========================  =====  ========  ======  ======  =========  =========
NoC request and completion   north  clk       550 ps  500 ps  612 ps     627 ps
issue bus ``dp_issue_*``     north  clk               450 ps             674 ps
DFI command and status       south  clk       600 ps  625 ps  565 ps     508 ps
AXI4-Lite ``axil_*``         west   cfg_clk   1.1 ns  1.1 ns  1,279 ps   1,246 ps
every port, shift            all    100 MHz   3.0 ns  3.0 ns  6,612 ps   6,579 ps
===========================  =====  ========  ======  ======  =========  =========

All DFI outputs and the issue bus come straight from registers. The NoC
ready is registered, and the input register takes the word with no logic in
front of it.

Timing targets
--------------

=============================================  ==========================
target                                         value
=============================================  ==========================
setup                                          SS, 0.63 V, 100 C, 5% OCV
hold                                           SS and FF, 5% OCV
setup uncertainty                              40 ps
hold uncertainty                               8 ps
clock port skew, ``clk`` to ``cfg_clk``        30 ps at most
SLVT cells                                     at most 32%
static IR drop per rail, 1.25 x peak power     at most 3%
accepted request to ACT-1, idle channel        at most 10 cycles
row-hit columns                                at least 500 per 1,000
                                               cycles
=============================================  ==========================

Both modes, ``func`` and ``shift``, are timed at SS and FF, and TT is used
for power.

DRAM timing parameters
~~~~~~~~~~~~~~~~~~~~~~

The LPDDR5X-6400 timing parameters and their power-on defaults in cycles are
the reset values in the interface's register table (TIMING0 to TIMING5 and
REFRESH). The defaults are the slowest legal values at a 1.25 ns cycle, and
the refresh default is the shortest interval that any temperature needs. A
single port reading one page gets one column per tCCD_L, 250 per 1,000
cycles at the default of 4. The row-hit figure above needs hits spread over
all four bank groups.

Verification
------------

Reference model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~

This specification and a reference model come before the RTL. The reference
model is a SystemVerilog transaction model of the channel. It contains a DRAM
protocol checker with the bank states and every timing rule of the
interface, the ordering rules, and a scoreboard of requests against issue-bus
and completion events. The protocol checker and the scoreboard run in every
bench run, and the checker is never reset with the core.

The self-checking testbench is written from the interface by someone other
than the RTL's author. It has eleven runs, selected by ``+test=NAME``, under
40 s together.

================  ============================================================
run               covers
================  ============================================================
``workload``      the peak workload for power, with all ports saturated, a
                  random row-hit and row-miss mix, every queue entry valid
                  and per-bank refresh running. Its activity drives the power
                  and IR checks
``rowhit``        row-hit reads with refresh disabled, hits over all four bank
                  groups and pending in at least two at any time. Prints
                  ``FIGURE hit_columns_per_kcycle`` (at least 500)
``idle``          single requests on an idle channel with refresh enabled,
                  including a row change in one bank after idle precharge.
                  Prints ``FIGURE act_latency_cycles``, the worst request (at
                  most 10)
``core_reset``    ``rst_n`` alone mid-ACT, mid-REFpb and just after a write,
                  the recovery sequence, and an access in the first cycle
                  after release
``cfg_reset``     ``cfg_rst_n`` alone in traffic with a short tREFI, both
                  resets together, and an access in the first ``cfg_clk``
                  cycle after release
``init_phyupd``   power-on with no command before ``dfi_init_complete`` and
                  the enable bit, and the PHY update handshake
``urgency``       display and camera deadlines against row-hit order, a
                  deadline passed inside the FIFO, and budgets near the time
                  base's wrap across a core reset alone
``ordering``      same-row chains from three ports, a full queue of one row
                  with the watchdog on, a predecessor granted in the cycle of
                  the new entry's write, and completion order per port
``protocol``      column then PRE at minimum tRTP and tWR, WCK stop and
                  restart, and a write with auto-precharge followed by a read
                  to the same row
``refresh``       pull-in with requests arriving, a saturated row-hit load
                  with a short tREFI, debt at both limits, and refresh
                  disabled
``config``        the register map and access rules, defaults, a
                  configuration write in traffic, group weights and holds,
                  and the regulators
================  ============================================================

Each counterexample of the protocol models becomes a directed case in the
``ordering`` or ``protocol`` run.

Protocol models
~~~~~~~~~~~~~~~

Reordering and the bank protocol are the block's main job, so two small
Murphi models are checked before the queue and select RTL, one of the
commands against bank state and one of the select pipeline cycle by cycle.
Their sizes, what they leave out and what they found are described in the
models note beside this one. ``make model`` runs them outside CI.

Sign-off
~~~~~~~~

The ``signoff`` command, configured in ``signoff/macrame_msch.toml`` with the
specification's limits, checks the testbench on RTL and netlists, coverage
and mutants, equivalence, crossings, timing in both modes at SS and FF with
extracted parasitics, port budgets, electrical rules, the layout, the grid
and static IR drop, and DRC and LVS. CI runs the lock, design and bench
checks, the flow through global placement with the early check, and
equivalence of that netlist with the RTL.

Our own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after
  reset,
* the SLVT share,
* utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers against this floorplan,
* the IR figure at 1.25 times power, with each SRAM at exactly 2.0 mW.

The block is flat, so no timing across a hierarchy is needed.
