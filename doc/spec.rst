Macrame-MSCH specification
==========================

Macrame-MSCH is the command scheduler of one LPDDR5X-6400 x16 channel with
two ranks of 16 banks. It is one of four identical channel schedulers on the
SoC. Requests arrive on eight NoC ports, wait in per-port FIFOs and a shared
command queue of 48 entries, and leave as one DRAM command per 800 MHz cycle
on DFI at a 1:1 clock ratio. Read and write data never pass through the
block. The data path learns of each column command from the issue bus, and
each port gets a completion tag once its request has been issued in full.
The block is hardened flat in ASAP7 as the single level ``macrame_msch``,
which is also the top module.

What is seen at the ports and registers, with every ordering outcome and
every DRAM timing rule, is defined in *Macrame-MSCH interface*. This note
covers how the block is built, clocked, placed and powered, and how it is
verified. The port arbitration, priority groups, aging and reordering follow
the "DDR3 memory controller overview" article (sections "Core Controller
Module" and "Command queue"), applied here to LPDDR5X commands. Releases
1.0 and 1.1 are the LPDDR5X-6400 grade described here. Release 2.0 is the
same block at 937.5 MHz for LPDDR5X-7500 parts (Release 2.0: the LPDDR5X-7500
grade), release 2.1 lays it out again with spare cells (Release 2.1: spare
cells), and release 2.2 changes its TIMING reset values in metal on that
base (Release 2.2: TIMING reset values in metal).

Measured figures in this note come from the whole sign-off run of commit
345e24a (record ``runs/r11_closure_signoff.rst``, figures in
``runs/signoff.csv``) and from our own checks on the same build, unless
another run is named. That commit holds the RTL frozen at commit 28d2230 with
the intake fix of commit 253da70, the power grid frozen at commit 9eeff0c and
the hold repair of the ECO stage. The runs are listed in ``runs/runs.rst``.

Data flow
---------

A request moves from north to south through the block, in the same order as
the floorplan:

* The port's input register accepts the word. The deadline stamp replaces
  the latency budget on the way into the FIFO, so no time base crosses the
  port.
* The word is written into the port's request FIFO, one ``fakeregfile_64x64``
  a port, and read back into a head register, where the bandwidth regulator
  decides whether it may leave.
* The port arbiter moves one head a cycle into the command queue.
* The queue keeps the scheduling fields of each entry in flops and the rest in
  two payload SRAMs (RAM A and RAM B) at the entry's index. It holds each
  bank's best row hit and best row miss in candidate registers, which it
  keeps up to date by offers from new entries and by a rescan engine.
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
``msch_clock_gate`` and ``msch_reset_sync``). Cell counts are given under
Sizing.

=====================  ==========================================================
unit                   function
=====================  ==========================================================
``msch_ingress`` (x8)  input register, deadline stamp, page clip, token-bucket
                       regulator, request FIFO in its own SRAM, head and skid
                       register
``msch_port_arb``      one winner a cycle among the eight heads, by priority
                       group, round robin inside a group, time-controlled group
                       disabling
``msch_cmd_queue``     48 entries, payload RAM A and B, same-row chains, link
                       stage, bank candidates and their rescan engine, time
                       base ``now4``
``msch_bank_tracker``  per bank state, open row and timers, per rank turnaround,
                       four-activate window, refresh spacing and WCK state,
                       registered readiness vectors
``msch_select``        the grant loop and its key
``msch_refresh``       per-rank refresh debt, REFpb rotation, postponement and
                       pull-in
``msch_cmd_gen``       payload read, command encode, DFI, issue bus and
                       completion tags
``msch_csr``           AXI4-Lite slave, registers and event counters
=====================  ==========================================================

The command generator has one completion tag register, which drives all
eight ``noc_<p>_cpl_tag`` buses. Only the port whose ``cpl_valid`` is high
carries a meaningful tag in that cycle.

Pipeline and latency
--------------------

On an idle channel a request accepted at edge 1 has ACT-1 on DFI after edge
9, within the 10 cycles that the interface allows. Every stage below is a
register edge.

====  ======================================================================
edge  stage
====  ======================================================================
1     port input register
2     FIFO write into the port's SRAM, with the deadline stamp added in
      front of it
3     FIFO read address registered
4     head register with the SRAM data, regulator check
5     port arbiter winner registered
6     queue entry written. The bank is closed, so the entry is offered to
      its bank's miss candidate at once
7     grant
8     payload read and command encode
9     DFI output register, ACT-1 on DFI
====  ======================================================================

The idle run measures 9 cycles (``FIGURE act_latency_cycles``). One register
at most can still be added on this path. The head stage keeps a skid entry,
so a port can hand the arbiter one request a cycle although the SRAM read
takes a cycle. An idle channel is defined in the interface, and the bound is
checked on every request that meets it.

A refresh pull-in granted at the accepting edge itself can still delay such
a request. Its REFpb reaches DFI at most two cycles after the acceptance, and
the interface states the case. Pull-ins granted later are held off, but an
owed REFpb (debt of 1 or more) is not (see Refresh), so it can be granted
after the accepting edge and delay the ACT.

The stamp is added behind the input register rather than in front of it,
because the addition in front of the register was the worst path of the
first placement (``runs/r03_first_placement.rst``). The time base is
captured at acceptance, so the stamp is the same.

Idle precharge
~~~~~~~~~~~~~~

A row left open after traffic stops would put a PRE and tRPpb in front of the
next miss to that bank, and its ACT-1 would reach DFI at edge 24 in place of
9. So once no port holds a request (``ports_busy`` low, the OR of the eight
ingress ``busy`` outputs) and the queue is empty, the select grants a PRE to
each open bank as its timers allow. These requests rank below every other
kind. The channel counts as idle only once they have finished.

``idle_precharge`` is a flop fed from ``ports_busy`` and ``queue_empty``, so
it lags the intake by one edge, and the intake has two places that neither
input shows:

* the cycle in which the last request sits in the port arbiter register
  (``win_valid``), after its port has emptied and before the queue counts
  it;
* the cycle after the accepting edge, since the flop still holds the idle
  state of the cycle before the handshake.

A request accepted to an open row while that row waited for its idle PRE
could then lose the row. Its column became PRE, tRPpb and ACT, and its first
command came 19 or 24 cycles after acceptance in place of 10
(``runs/r09_review_findings.rst``). The top therefore feeds the refresh unit
an intake busy state, the OR of ``ports_busy``, ``port_accept`` and
``win_valid`` (commit 253da70), which covers both places. A PRE granted at
the accepting edge itself cannot see the request, and is not judged. The
idle run sweeps the acceptance across the due PRE and repeats the lead of 4
cycles from every port. It failed before the fix and passes in the sign-off
run of r11.

The grant loop
~~~~~~~~~~~~~~

Each grant must see the bank and rank state that the previous grant changed,
so the loop from the readiness flops through the pick to the next state
closes in one cycle. It cannot be pipelined. To fit it, the loop works on
bank candidates rather than entries, 64 candidates for 32 banks, held in
registers by the queue (see Bank candidates).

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
1,950 ps), which is why the candidates were introduced. The clock tree as
built has a mean arrival of 234.2 ps at SS, so the 300 ps assumed for the
derate line is on the safe side.

The select and the tracker were synthesized together at SS before the other
units (``runs/r01_grant_loop.rst``). The first build missed by 122 ps by the
synthesis estimate, because the column spacing counters loaded in the cycle
of the grant and put the key, the pick and the tracker update in one path.
We restructured the loop:

* the column spacing counters load one edge after the grant, from the grant
  register;
* "a column was granted" is decided from the top key level ahead of the
  round robin, and blocks the next cycle's columns as a whole;
* the per-bank masks use the picked bank, gated by the grant;
* the grant enable is gated after the pick;
* the key levels are masked per candidate in place of a suffix OR.

The restructured loop met the estimate with 0 ps to spare. After placement
and routing the grant loop is no longer the worst path. The worst setup path
at SS runs from a port's rate register to its token bucket
(``g_ingress[4]``, +38.2 ps in the sign-off run of r11).

Three things are kept off the loop:

* The row-hit bits are updated from a registered broadcast of every ACT, PRE
  and auto-precharge, one cycle late. This is safe because no column command
  can reach a bank within tRCD of its ACT.
* The readiness vectors are computed a cycle ahead from the counters and the
  current grant. A bank takes no command in the cycle after its own, so the
  readiness of the bank that takes a traffic or precharge grant drops for
  one cycle. A cycle with neither grant (grants stopped, the ACT-2 slot,
  recovery, or a CAS or REFpb taking the cycle) changes no bank's readiness.
* The payload RAMs are read from the grant register.

Every command, ACT and PRE included, then reaches DFI two edges after its
grant. Every timer counts from the grant, so the DRAM sees the spacing that
the tracker enforces. ACT takes two DFI slots (ACT-1 and ACT-2), and the
select tracks the command bus so that nothing is granted into the ACT-2 slot.
An entry returns to the free list one cycle after its last burst's payload
read, so the read never meets a new write to the same index.

The command generator keeps the ACT-2 word from the ACT's payload read and
marks it due in a flop that the ACT sets and the core reset clears. An ACT-1
already on DFI when the core reset acts therefore still gets its ACT-2, and
otherwise the DFI registers hold deselects through the reset. The slot is
taken only while ``dfi_init_complete`` is high, so a due flag that powers up
set sends nothing before the reset clears it.

Bank candidates
~~~~~~~~~~~~~~~

The plan picked each bank's candidates from every entry of the bank in
every cycle. That costs a search of all entries for all 32 banks at once. As
built, each bank keeps a hit and a miss candidate register and a stale bit,
and the registers are kept up to date as follows.

New entries are offered to their bank's registers:

* A request is written in one cycle and linked in the next (the link
  stage). The link finds the same-row predecessor and the row-hit bit from
  the registered copy of the request, which keeps the long compares off the
  arbiter's output.
* A request to a closed bank cannot hit and needs no link, so it is offered
  to the miss register at its write. This keeps the idle latency at 9.
* A request to an open bank is offered at its link, to the hit register when
  it is a hit with no predecessor and to the miss register otherwise.
* An offer compares against the register only. A hit offer always takes the
  hit register, because a hit without a predecessor is the only chain head
  of the open row. A miss offer is taken when it outranks the entry in the
  miss register.
* An offer that meets a stale bank is not taken and asks for a rescan of
  the bank.

ACT, PRE, a last burst and a burst after which the last may carry
auto-precharge mark their bank stale. ACT, PRE and a burst with
auto-precharge clear both registers, and their rescan request is raised a
cycle later, with the broadcast, so that the search sees the new hit bits.
A plain last burst, and a burst after which the last may carry
auto-precharge (Auto-precharge), clear only the hit register and ask for a
rescan at once. A newly urgent
or aged entry also asks for a rescan of its bank. The miss candidate of a
stale bank is not granted.

One rescan engine searches one bank a cycle in two stages. The first filters
the entries of the bank, and the second picks the chain head and the best
miss and loads the registers. A result is dropped, and its bank requested
again, when the bank takes a grant or a broadcast in either stage, a write
or a link in the first, or an offer in the cycle the result lands. The
engine takes the next bank in this order:

1. requests that have waited a cycle, round robin from the bank after the
   one scanned last;
2. otherwise the lowest requested bank, new requests included;
3. with no request, the next bank of a sweep over all 32, which also picks
   up aging and urgency changes.

The round robin (commit f8801b6) replaced a plain bank order. With the bank
order alone a low bank whose scans keep being dropped can hold a higher bank
stale without bound (see *Macrame-MSCH protocol models*, Bounded wait). The
candidate rescan model bounds the wait at 15 cycles at its own size, two
banks and three entries with one burst a request.

Stale-bank wait
~~~~~~~~~~~~~~~

At 48 entries and 32 banks the wait follows from the RTL as below. Cycle g
is the one in which the queue sees the grant that marks bank b stale, so b
is stale from g+1.

* The rescan request of b is raised in cycle g for a plain last burst and a
  burst before an auto-precharge last burst, and in g+1 for ACT, PRE and
  auto-precharge. Call that cycle c.
* The engine picks one bank a cycle. A request that has waited a cycle is
  served round robin from the bank after the one scanned last, and the pick
  only moves up until it wraps to the lowest requested bank. Each bank is
  therefore picked at most once before b, and b is picked by c+32.
* The pick is searched in the next cycle and its result lands in the one
  after. Stale clears at the end of the landing cycle.

With nothing else happening in bank b, it is stale for at most 35 cycles,
from g+1 to g+35, and its candidates are seen by the select in g+36. A
result is dropped, or stale is kept, by an event in bank b: a write or link
of a new request to it, a rising urgent or aged bit of one of its entries,
or a PRE granted to it by a refresh at its limit. Each such event costs at
most one more round of 34 cycles, and a write that lands in the landing
cycle can cost two, once for itself and once for its link. While b is stale
its entries cannot leave, so at most 48 writes can reach it, and each entry
has at most one urgent and one aged rise. The worst case at full size is
therefore 35 + 34 x (2 x 48 + 2 x 48 + 1) = 6,597 cycles. Only a contrived
pattern comes near it, and no rule of the interface is broken by it.

The testbench checks the event-free bound in every run. After a PRE or an
auto-precharge column closes a bank, a free DFI slot in which an ACT for a
queued request to that bank is legal must not come more than 36 cycles
after the closing command once the ACT has been legal for 4 cycles. The 4
cycles (the tracker's readiness, the grant and the two edges to DFI) count
only where the bank's own timing makes its ACT legal late, as after a REFpb
of its pair. A bank is judged only while no request to it has been accepted
from 64 cycles before the close, and no urgent or aged rise in it is due
near the window. A request counts as queued once its port stages,
the group hold and two cycles for every unfinished request have passed, and
only while at most 44 requests are unfinished. In the eleven runs of
``runs/r09_review_findings.rst`` no judged bank left a free slot unused.

For the row-hit rule of the key a request counts as queued from the second
cycle after it enters the queue, because its row-hit bit is set at the link.
A request to the open row written at edge t can therefore meet a PRE for
another row chosen at t+1, which costs a PRE and an ACT and breaks no data
or protocol rule. The interface states the rule (Command selection).

Select key
~~~~~~~~~~

The key order is the interface's (Command selection). It is built from flop
bits only: refresh at its limit, the latched urgent bit, the aged bit, the
class, the row-hit bit and the batch direction. Round robin breaks ties.
Bank-group alternation needs no key bit, because tCCD_L in the readiness
already bars a same-group column two cycles after the last.

A row miss waits while its bank's open row still has a queued hit, unless
its urgent and aged bits outrank those of the whole hit chain, or a refresh
at its limit needs that bank. The hit candidate carries the OR of the urgent
bits and of the aged bits of every queued hit in its bank for this compare.
When the miss wins, the hits of that bank wait, so that the PRE can meet its
timing. The refresh PRE is exempt from the row-hit rule, and while such a
refresh is pending no ACT and no column command goes to its bank pair.

The select keeps a bit per bank that the bank's ACT sets and the grant of a
last burst to the bank clears. An aged miss passes a hit chain that is not
aged only while the bit is clear, which keeps it from closing a row opened
for an entry that is not yet aged before that entry's column has gone. An
urgent miss passes a chain that is not urgent at once.

Urgent entries
~~~~~~~~~~~~~~

An entry whose deadline passes in the queue sets its urgent bit and its
``promote_pending`` bit at the same edge. The pending bits are served one a
cycle, lowest entry first, and each asks for a rescan of its bank. From the
first cycle u with the urgent bit set:

* the promotion is served by u+P, where P counts the urgent and aged rises
  of lower entries that are served first;
* its bank is picked by u+P+32 and its result lands two cycles later, as in
  Stale-bank wait;
* the candidate with the urgent bit is seen by the select in u+P+35, and it
  wins any slot that its bank can take against every command of a lower
  key.

So an urgent entry is granted at most P+35 cycles after its deadline once
its bank can take its command, unless another urgent entry or a refresh at
its limit takes that slot. Each write, link or PRE in its bank during the
wait adds a round of 34 cycles, as above. The stamp resolution of four
cycles and the two edges from grant to DFI bring the bound to 38 + P cycles
on DFI.

The testbench checks it in every run on ACT slots. Once a display or camera
request is more than 38 + P cycles past its deadline, queued, and its bank
closed and ready, an ACT on its rank for a request that is not urgent fails
the run. The deadline is taken as acceptance plus the budget plus 8, and P
counts every other request whose deadline or aging falls near the window.
The check judges a request only while no other request to its bank arrived
from 64 cycles before the deadline and at most 44 requests are unfinished,
so it judges nothing in saturated traffic. The urgency run therefore also
checks the bound in a directed case (see Reference model and testbench).

The ``valid & ~done`` term of the promotion is what makes this bound hold.
Without it the urgent bit is seen only when the bank is scanned for another
reason or when the sweep reaches it, and the sweep moves only in cycles with
no rescan request. The directed case of the urgency run therefore sends a
class-0 display request into the empty queue while CTRL.enable is low, lets
class-3 misses take every ACT slot of rank 0 (tRRD 8, tFAW 32), and streams
one-burst row hits to rank 1 from about 60 cycles before the deadline, so
that the engine is busy in most cycles. Its twelve passes start after idle
gaps of different lengths, which move the sweep's place at the deadline, and
every ACT slot of rank 0 is judged against the bound. The request takes its
ACT at most 6 cycles after its deadline on this RTL. With the term held at 0
in entry 0, as the sign-off command's mutant holds it, 2 to 7 of the twelve
passes fail in seeds 1 to 6 (``runs/r14_promotion_mutant.rst``). A pass
catches the mutant only where the sweep is far from the bank, which is why
the case has twelve of them.

Same-row chains
~~~~~~~~~~~~~~~

Entries to the same rank, bank and row issue in queue order, reads and
writes alike. Each new entry points at the youngest older entry of its row
and may issue only once that pointer has cleared. A pointer clears when its
predecessor's last burst is granted, never from the valid bit, because the
valid bit drops a cycle later and the index may by then be reused.

The predecessor search skips every entry whose last burst has been granted,
including one granted in the same cycle as the new entry's link. Without
this, a new entry can point at a predecessor whose clearing event has
already passed, and it waits forever.

An urgent or aged entry promotes the head of its chain. This costs no column
slots, because one row is one bank, and tCCD_L spaces its columns anyway. The
bursts of one request issue in column order.

Auto-precharge
~~~~~~~~~~~~~~

The precharge bit asks for RD16 or WR16 with auto-precharge on the last
burst. The bit is dropped when another valid entry hits the same row at the
time of the grant. The implied PRE comes tWR after a WR16 and tRTP after a
RD16, and it must meet the bank's tRAS from its ACT and its tWR and tRTP
from earlier columns, as any PRE must. The rule at the ports is the
interface's (Auto-precharge).

The queue marks a bank whose hit candidate's next burst is its last and may
carry auto-precharge: its precharge bit set, no younger entry chained behind
it, and its next burst the last, all taken at the scan or at the link. A
column grant after which the entry's next burst is its last, with its
precharge bit set and no entry behind it, marks the bank stale like a plain
last burst, so that the scan that follows, at once, sets the mark for that
burst. The mark reaches the select 4 cycles after that grant, so a last
burst that may carry auto-precharge goes at least 4 cycles after the burst
before it, whatever tWR and tRTP are. The select holds a marked burst until
the bank's PRE readiness is set; the request's other bursts are not held. A
PRE would then be legal, so the implied PRE, later by tRTP or tWR, meets the
bank's timing, and an auto-precharge never breaks it. The mark can only be
set where it need not be: an entry linked behind the held burst removes its
auto-precharge, and the burst still waits for the PRE readiness.

The cost is checked by the ``protocol`` run (a lone 16-burst WR16 and RD16
request at the reset values, both ranks) against the bound of the interface
note's Auto-precharge section. At the reset values that bound is 35 and 4
cycles in the 6400 grade and 43 and 6 in the 7500 grade, whose WCK restart
(38 + 1 + 8 cycles) comes after tWR (46). A compare of each bank's PRE wait
with tWR and tRTP would let the last burst go at its normal cadence, at two
compares and two flags a bank.

A column command with auto-precharge is broadcast as a PRE to its bank, so
the row-hit bits clear and the tracker starts the bank's ACT wait at tWR +
tRPpb or tRTP + tRPpb. The sum is loaded in nine bits, so it reaches 510
cycles, and a sum of 0 gives no wait.

Refresh
~~~~~~~

``msch_refresh`` keeps a refresh debt per rank and offers REFpb for the next
bank pair in rotation as a request into the select. It postpones while
traffic is heavy and pulls in only while ``ports_busy`` is low and the queue
is empty. A pull-in on a busy port would delay a new request's ACT by
tpbR2act, past the latency bound. A refresh at its postponement limit heads
the key and closes its pair. Per-rank tpbR2pbR and tpbR2act counters in the
tracker gate both REFpb and ACT readiness.

The registered idle state follows an acceptance two edges late, which is too
late for the pull-in condition. The randomized idle run with seed 6 showed
this: pulled-in REFpb commands granted one and two cycles after an acceptance
delayed that request's ACT-1 by 228 cycles. The refresh unit therefore holds
pull-ins off with a flop (``pullin_block``) fed from ``port_accept``, the OR
of valid and ready over the eight ports, and from the intake busy state of
Idle precharge. The hold starts in the first cycle after the accepting edge.
Owed refreshes, with a debt of 1 or more, are not held. The change is commit
28d2230, recorded in ``runs/r05_pullin_and_signoff.rst``.

After a core reset the debt of each rank starts at the postponement limit.
It keeps counting through the recovery wait (see Resets) and can reach the
limit plus one there.

WCK
~~~

The tracker keeps the WCK state of each rank. A column command to a rank
whose WCK is stopped is not ready. The select then grants a CAS (WCK sync)
in a slot of its own, like any other command, and the column command becomes
ready tWCKSYNC cycles later. The CAS also sets a pending bit of its rank,
which the first column to the rank clears. WCK keeps running while the bit
is set, so the column that the CAS was granted for goes out whatever
tWCKSYNC and tWCKIDLE are. After that, WCK stops tWCKIDLE cycles after the
rank's last column command.

Urgency and aging
~~~~~~~~~~~~~~~~~

The time base ``now4`` counts in units of four cycles and is cleared by the
core reset. The budget is turned into a stamp in the same units, which spans
262,144 cycles. At queue entry a slack above 16383 means the deadline passed
while the request waited in its FIFO, and the urgent bit is set at once.
Otherwise it is set when the slack reaches zero. It then stays set until the
entry leaves. In release 1.0 only display and camera entries become urgent.

From release 1.1 on, the register URGENT_PORTS names the ports whose
deadlines count, one bit a port, with display and camera set after reset.
The bit of the winning port is taken when its request is written into the
queue, as the AGING threshold is, and the entry keeps it until it leaves. An
entry whose bit was clear never becomes urgent, and its stamp is ignored.
URGENT_PORTS is reset only when both resets are asserted, like the other
registers that control DRAM traffic. The interface defines the register and
when a write takes effect at the ports (Registers).

Each entry counts its age in units of 16 cycles and is aged once the count
reaches its class's threshold. The threshold is taken from the AGING
register when the entry enters the queue, so a later write to AGING applies
to later entries only. This is the aging of the "Command queue" section of
the reference article, which promotes a low-priority command after a
programmable time.

Aged entries still rank by class, so under a load that ages every entry an
aged entry of a low class could wait on aged entries of a higher class for
good. An entry aged for another 256 units (the epoch meeting its due value a
second time, on the compare that set its aged bit) is therefore made urgent,
one entry at a time. The queue keeps the index of the entry it promoted,
takes the next long-aged entry once that one has left, and searches from the
index after it, so every long-aged entry gets its turn. The promotion sets
the urgent bit and asks for a rescan, as a deadline does. Under the aging
load of the urgency run, which keeps the queue full of 16-burst class-3 reads
and sends a class-0 read every 4,000 cycles, the longest class-0 read took
6,713 to 7,180 cycles in seeds 1 to 6 at the 6400 grade and 6,694 to 7,104
at the 7500 grade, in the simulator, against 4,096 cycles to the promotion
plus the class's aging time of 2,048.

Port arbitration
~~~~~~~~~~~~~~~~

The arbiter follows the arbitration unit of "Core Controller Module":
priority groups by the port's class, round robin inside a group, and a group
disabled for a programmed time once it has won its weight in grants while a
lower group waits. The disabled time counts only cycles in which the queue
can take a request, so a full queue does not use it up. The queue's
reordering by bank readiness, row hits and read or write batching follows
the "Command queue" section.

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
Both are created on their ports and timed together.

The rising edges at the two clock ports must lie within 30 ps of each other
at the block edge, in every mode. Timing that creates both clocks at their
ports does not see the skew that the SoC's divider and routing leave, so we
add the 30 ps to the uncertainty of every path between the two clocks. Setup
uncertainty on those paths is 70 ps and hold uncertainty 38 ps. A path
between the clocks has 1,250 ps in either direction, which leaves
(1,250 - 70 - 69) / 1.05 = 1,058 ps for logic and wire.

Clock tree
~~~~~~~~~~

Both clock pins are on the west edge, ``clk`` on M4 at y = 81.7 um and
``cfg_clk`` on M6 at y = 82.4 um. Each pin drives a ``BUFx24_ASAP7_75t_L``
root buffer, and the tree builder fills the levels below it with
``BUFx12f``, ``BUFx8`` and ``BUFx4f`` cells of the LVT library. It is asked
for 30 ps of skew and 45 ps of slew at SS, which keeps the slew under 60 ps
at TT. Clock nets are routed on M4 to M7.

The ``cfg_clk`` tree is far smaller than the ``clk`` tree, so its root is
delayed by a chain of ``BUFx12f_ASAP7_75t_L`` balance buffers between the
pin and the root buffer. Buffers are added until the mean register arrival of
``cfg_clk`` at SS lies within 8 ps of that of ``clk``, so that paths between
the clocks see no skew from the trees. The count follows each build (8 in
runs r08 and r11, 6 in the build before r08).

Every clock net that drives a buffer, an inverter or a clock gate belongs to
the trunk. The trunk is routed on the non-default rule ``clock_trunk``, which
doubles the spacing of every layer at its default width, so that neighbouring
signals couple less into the clock edges. The nets from the last buffers and
gates to the flops and the SRAM clock pins keep the default rule. The tree
builder's own rule is turned off, because it covered only the upper levels.
The rule is assigned in the clock tree stage once the balance buffers are in,
and the router takes it without a violation.

===========  =======  ===========  =====  ======================
clock        buffers  clock gates  sinks  cells from pin to sink
===========  =======  ===========  =====  ======================
``clk``      480      137          8,840  6 or 7
``cfg_clk``  64       21           567    12
===========  =======  ===========  =====  ======================

The counts are from the clock tree stage of the build of r11. The
``cfg_clk`` buffers include its root buffer and the 8 balance buffers. The
sinks are the clock pins of the flops and of the SRAMs, and the cells from pin
to sink count the root buffer and, where there is one, the clock gate. Of the
704 clock nets, 181 are trunk and 523 are leaf nets. Against run r08 the
builder used 31 fewer ``clk`` buffers and 32 more ``cfg_clk`` buffers, and
every ``cfg_clk`` path now has four levels below the balance buffers (three
or four in r08).

Clock gates
~~~~~~~~~~~

Clock gates (``msch_clock_gate`` around the kit's ICG) enable the queue
entries' payload flops, the bank rows, the ingress pointers and the
configuration registers. The tree builder sizes them and places each as a node
of the tree, three to five cells below the ``clk`` pin and nine to eleven
below ``cfg_clk`` in the build of r08, and balances the gated branches against
the free ones. Each gate's ``SE`` pin takes ``scan_en``, which holds every
gate open in shift.

Each SRAM's read and write clocks are gated by their enables in
``msch_sram_2p``. These 20 gates are ``ICGx8DC_ASAP7_75t_SL`` cells placed
beside their macro, and each drives its ``rclk`` or ``wclk`` pin alone, from
at most 4.9 um away. They hang on the register tree rather than on a macro
tree of their own, so the SRAM clock pins land near the register mean (up to
8.4 ps late at SS and 6.3 ps early at FF, in the clock tree stage of the
build of r11).

Clock figures
~~~~~~~~~~~~~

The figures below are from the closed layout. The arrivals and slews are
from the sign-off timing of r11 (``func``, with sign-off's extraction). The
latencies with derates are from the layout tool's final timing report of the
same build, which applies the 5% early and late derates to the two ends, so
their spread is wider than the tree's own skew.

=============================================  ==============  ==============  ==============
figure                                         SS              TT              FF
=============================================  ==============  ==============  ==============
``clk`` mean register arrival                  236.8 ps        178.7 ps        146.3 ps
``cfg_clk`` mean register arrival              245.3 ps        183.9 ps        149.5 ps
``clk`` arrival, earliest to latest            224.7 to 245.1  169.7 to 186.8  137.1 to 155.2
``cfg_clk`` arrival, earliest to latest        242.0 to 250.6  180.8 to 188.4  146.1 to 154.0
``clk`` latency with derates                   202.7 to 263.3                  124.3 to 165.4
``cfg_clk`` latency with derates               222.5 to 268.1                  134.7 to 164.1
worst clock slew at a register clock pin       43.4 ps         32.6 ps         27.6 ps
=============================================  ==============  ==============  ==============

Sign-off gives 20.4 ps of skew over all registers and a worst clock slew of
32.6 ps at TT (limit 60). The port registers of ``clk`` lie within 8.5 ps of
their mean at SS in ``func`` and 12.1 ps in ``shift``, where every register
counts as a port register. Those of ``cfg_clk`` lie within 5.3 ps in both.
The mean arrivals at the port registers, from which the port budgets count,
are given in *Macrame-MSCH integration notes* (Clocks).

At the clock tree stage the two means lay 0.1 ps apart at SS. After routing
the ``cfg_clk`` mean is 8.5 ps later than that of ``clk``, just outside the
8 ps that the balance buffers aim at. Paths between the clocks are timed with
propagated clocks, so the difference is inside the sign-off slack. The slew
inside the trunk was 62.3 ps at SS and 47.3 ps at FF in run r08
(``runs/r08_scan_enable_and_clock_trunk.rst``). On the closed layout the
clock report gives 73.4 ps at SS, at a leaf buffer behind the head clock
gate of ingress port 5, and 44.4 ps at FF (run r13).

Clock report
~~~~~~~~~~~~

``make clock-report`` reads a routed database with its extraction at SS, FF
and TT, and holds both clock trees and the ``scan_en`` tree to the bars below.
It fails on a miss and on any figure that it cannot measure. ``CLOCK_DB`` and
``CLOCK_OUT`` name the database and the output folder, so the same target
reads the layouts of release 1.0 and release 1.1.

=====================================  ========  ===========================================
figure, at every corner                bar       reason
=====================================  ========  ===========================================
latest register clock arrival          300 ps    the grant loop budget derates half of a
                                                 300 ps tree
spread of the register clock arrivals  30 ps     the tree builder's target, which keeps every
                                                 port register within the sign-off's 30 ps
                                                 of its clock's mean
slew at a register clock pin, TT       60 ps     the sign-off's clock slew limit for ASAP7
slew at a register clock pin, SS, FF   320 ps    Liberty's maximum transition
slew in the clock trunk                320 ps    Liberty's maximum transition
``scan_en`` delay to the latest load   6,835 ps  the 10 ns shift cycle less the 3.0 ns
                                                 budget, 40 ps of uncertainty and 125 ps for
                                                 the largest ``SE`` setup time at SS
slew in the ``scan_en`` tree           320 ps    Liberty's maximum transition
=====================================  ========  ===========================================

The sinks are the clock pins of the flops, and each arrival is taken midway
between early and late, so the derates cancel, as in the port budgets. The
trunk is every net on the ``clock_trunk`` rule. The ``scan_en`` tree is
traced from the pin through every buffer and inverter, and its delay is the
late arrival at each load after the pin, with ``scan_en`` released from its
case analysis.

Note that Liberty's 320 ps catches only a gross fault in the trunk. A
``BUFx2`` in place of the ``BUFx12f`` below the ``clk`` root leaves that net
at 230.3 ps at SS, and only the arrival bar fails (345.1 ps). The bad case
(``make clock-report-case``) puts the kit's ``HB1xp67`` there, and passes
only when the report misses the trunk slew of that net at SS and shows no
miss of ``cfg_clk`` or ``scan_en`` (run r13).

Resets
~~~~~~

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Each
passes through two flops of its own clock with no asynchronous clear, for
assertion and release alike. All logic takes the synchronized reset as a
synchronous reset. This keeps an assertion that lands just before an edge
from reaching some flops a cycle before others, which could leave a
half-cleared command on DFI. No ASAP7 scan flop has an asynchronous reset in
any case.

The block has ten ``msch_reset_sync`` instances: one for the core, one for
the configuration domain and one in each ingress port. The port's own
synchronizer drives its ready path, which keeps the reset off the long path
to the NoC ready outputs that failed the first 64-entry build
(``runs/r02_first_count.rst``). The raw pins reach only the first stages,
which the sign-off crossing check confirms (10 reset crossings).

The DRAM-control registers are reset only when both synchronized resets are
asserted together, so refresh and traffic run on through a configuration
reset alone. What each reset does at the ports is defined in the interface
(Resets). After a core reset alone the tracker knows nothing of the DRAM's
state or of the timing values that its last commands were granted with. The
refresh unit therefore counts 511 cycles from the release, which no timing
rule exceeds at any register value, and only then precharges both ranks,
before any other command. The count reads no TIMING register, so a write
during the wait cannot shorten it. The time base restarts, and because stamps
never leave the block no port sees the change.

Test bypass
~~~~~~~~~~~

In ``test_mode`` each synchronizer passes its raw reset pin, so the tester
controls reset directly. The bypass is built from kit cells (an inverter and
an AO22) in ``msch_reset_sync``. Synthesis had merged a plain description of
it into a glitch-free gate whose consensus term let the raw ``cfg_rst_n``
reach 724 flops with ``test_mode`` low (``runs/r04_first_signoff.rst``).
``scan_en`` forces every clock gate open.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``. Flops of ``clk`` and of ``cfg_clk`` are never mixed in
one chain, so no shift path crosses between the clocks. Each clock starts
with one chain, and every further chain goes to the clock whose chains are
longest:

=====================  ======  ===============
clock                  chains  flops a chain
=====================  ======  ===============
``clk``                15      588
``cfg_clk``            1       567 (chain 8)
=====================  ======  ===============

That is 9,387 flops in all. The chain numbers follow the bands of each build:
the ``cfg_clk`` chain is chain 8 in the build of r11 and was chain 9 in that
of r08, so test patterns must be written from the build's own stitching report
(``build/pnr/scan_chains.txt``). The flops are swapped for the kit's SDFH scan
flops after the floorplan, and the chains are stitched in bands by location
after a first global placement, by script. Every SDFH stage inverts along the
chain, so a chain of odd length ends on an inverter and one of even length on
a buffer, which keeps ``scan_out`` in the polarity of ``scan_in``. No chain
ends on a synchronizer's first stage.

In shift both clocks run at 100 MHz and every port has 3.0 ns in and out.
The scan shift simulation passes on the routed netlist of r11 (16 chains,
1,192 shifts, 9,701 bits compared). CI runs it on the placed netlist.

Scan enable
~~~~~~~~~~~

``scan_en`` drives the ``SE`` pin of the 9,387 scan flops and of the 158
clock gates. Its buffer tree is built after the chains are stitched. The
loads are split by location into groups of at most 24, each under a
``BUFx4_ASAP7_75t_R`` at its centre, and the buffers are grouped the same way
up to one root buffer, which the pin drives alone. The first build has four
levels (512, 32, 2 and 1 buffers), and repair then sizes the cells and splits
the longest nets. After routing the tree had 550 cells in run r08.

In shift ``scan_en`` is timed as a core input with the 3.0 ns budget, so the
tree's delay and slew and the clock gates' test enables are checked at
100 MHz. Only ``test_mode`` is held by case analysis in shift, and ``func``
holds both test controls low.

The layout is timed at the functional clocks with both test controls free.
They get the same 3.0 ns budget, and their paths are counted over eight
``clk`` cycles on the launching clock (a multicycle path of 8 for setup and 7
for hold). This gives paths into either clock the 10 ns of shift, with the
hold check at the launch edge. It is safe because the test controls change
only while both clocks run at 100 MHz or are stopped, which *Macrame-MSCH
integration notes* (Scan) requires of the SoC and the tester. The sign-off's
shift mode times the same paths at 100 MHz with no exception, so the
multicycle path can hide nothing there.

The slacks are from the sign-off timing of r11 in ``shift``, over the 9,545
``SE`` pins that ``scan_en`` reaches. The delay and the slew of the tree come
from run r08 with sign-off's extraction
(``runs/r08_scan_enable_and_clock_trunk.rst``), and from the clock report on
the layout of r11 with the layout's own extraction (run r13).

=======================================  ===========  ===========  ===========
``scan_en`` in shift                     SS           FF           run
=======================================  ===========  ===========  ===========
worst setup slack                        +6,238.5 ps  +6,586.6 ps  r11
worst hold slack                         +231.2 ps    +99.3 ps     r11
hold slack at a clock gate's ``SE`` pin  +332.8 ps    +169.8 ps    r11
delay from the pin to the latest load    486 ps       239 ps       r08
                                         547.8 ps     267.9 ps     r13
worst slew in the tree                   157.6 ps     94.7 ps      r08
                                         174.7 ps     91.6 ps      r13
=======================================  ===========  ===========  ===========

Against r08 the worst hold slack fell by 27 ps at SS and 23 ps at FF, and
stays well clear of zero. The worst slew in r08 was at the inputs of the
first-level buffers, which the second-level cells drive across half the die.
On the layout of r11 it is at the ``SE`` pin of the head clock gate of
ingress port 6, on the net of the leaf buffer ``scan_en_tree_0_197``. It is
well inside the
library's limit of 320 ps and costs nothing at 100 MHz, but it is the
weakest point of the tree.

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
LEF (234 um2, 2,341 um2 for ten) and 229 um2 in its Liberty, with one read
and one write port, both on ``clk``. Its pins are all on the west edge on M4,
and its supply stripes are on M4. It obstructs M1 to M4, so M5 and above can
cross it. The kit's Verilog model has the wrong ports, so the project keeps
its own model, and ``msch_sram_2p`` wraps each instance with its clocks gated
by the read and write enables.

The Liberty is typical only. Sign-off derates the macro's delays by 10%, and
every figure that rests on this model is an estimate: the timing of paths
through the SRAMs, the power and the IR drop. Its clock energy is 1.345 pJ on
each edge of ``rclk`` and ``wclk``, about 4.3 mW a macro on ungated clocks.
We count each SRAM at 2.0 mW (a read and a write every cycle), 20 mW for ten.
The power check adds a fixed power to each macro (``macro_mw``) so that the
least used SRAM of the peak workload reaches 2.0 mW. The addition is
1.86 mW a macro. In the saturated window of the peak workload the least used
SRAM is the ingress FIFO of port 2, at 0.17 mW by its Liberty, so it counts
2.03 mW. RAM A and RAM B draw 1.41 mW each by their Liberty and count
3.27 mW. The project's IR figure is also reported with each SRAM at exactly
2.0 mW.

Sizing
------

``QUEUE_DEPTH`` is the sizing parameter. The payload RAMs have 64 words and
are indexed by entry, so the usable range is 48 to 64. The rule was to count
cells at the first synthesis with 64 entries and to bring the depth down
toward 48 above 50,000 cells.

The first whole synthesis counted 55,019 cells at 64 entries
(``runs/r02_first_count.rst``). The plan's unit estimates were low for the
queue, the tracker and the select:

======================  ============  ==========================
unit                    plan          first synthesis, 64 entries
======================  ============  ==========================
``msch_cmd_queue``      18,000        29,500
``msch_bank_tracker``   9,000         12,400
``msch_select``         6,000         11,300
whole block             51,100        55,019
======================  ============  ==========================

The queue costs about 390 cells an entry, for the row, bank, deadline and
age compares. The same RTL, with the fixes of the first bench runs, gave
59,878 cells at 64 entries and 53,446 at 48. We set ``QUEUE_DEPTH`` to 48,
the value in the range nearest 50,000 cells.

==================================  ==========================
quantity                            value
==================================  ==========================
``QUEUE_DEPTH``                     48
synthesized cells                   50,797
registers                           9,387
placed cells, final                 61,114
clock buffers                       544 (480 ``clk``, 64
                                    ``cfg_clk``)
hold buffers                        about 5,200
standard-cell area, final           8,590 um2
SLVT share, synthesized / final     6.1% / 4.0%
==================================  ==========================

The cell counts and the area are from the sign-off run of r11, on the RTL of
commit 253da70. Its synthesis counts 50,640 cells with buffers and ties
aside. The SLVT share is from ``scripts/slvt_share.tcl`` on that run's
netlists. Hold repair inserted 3,506 buffers in the clock tree stage, 807 at
routing and 900 in the ECO stage, which repairs hold to 10 ps on the routed
database (commit 345e24a). The depth is at the bottom of its range, so no
further cut is possible through this parameter.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle at 52% starting utilization, macros included.
The die was sized from the area of the netlist of the RTL freeze, as read
from its Liberty with the ten SRAMs, and has been fixed at 192.78 x 96.39 um
since then.

====================================================  ===================
item                                                  value
====================================================  ===================
netlist area with the SRAMs, at the RTL freeze        9,296.4 um2
core area at 52%, 9,296.4 / 0.52                      17,878 um2
core, 2:1                                             189.1 x 94.5 um
core in whole rows and sites, 349 x 3,530             190.62 x 94.23 um
margin, 20 sites and 4 rows                           1.08 um a side
die                                                   192.78 x 96.39 um
starting utilization                                  51.8%
====================================================  ===================

The netlist of r11 has 9,263.3 um2 on the same core, 51.6%. The floorplan
check counts each scan flop at the size of the flop that it replaced and
leaves out taps and end caps. It reads 51.84% on the build of r11 and fails
when the figure lies more than one point from 52%. Sign-off holds the die
area between 18,550 and 18,600 um2 (18,582 um2).

Utilization rises after placement by the clock tree, the hold buffers and
the port buffers, to 61.3% in the final layout of r11.

Regions
~~~~~~~

Data flows from north to south:

* The ingress SRAMs sit flush with the core's north edge in abutting pairs,
  on the slot boundaries 0|1, 2|3, 4|5 and 6|7. The even port's SRAM is
  unrotated (R0) with its pins west, and the odd port's is mirrored (MY) with
  its pins east, so each faces the logic of its own slot. The slot of the
  issue bus, between ports 3 and 4, holds no SRAM and keeps the issue-bus
  registers.
* The port arbiter sits below the north band.
* The command queue and the select take the center, with the bank tracker
  beside them. This is the densest logic.
* The command generator and refresh sit in the south, in a 24 um command
  column. RAM A (MY) and RAM B (R0) sit flush with the south edge on either
  side of it, pins facing it.
* The configuration registers, the reset synchronizers and the clock entry
  sit in the west.

Macros sit flush with the core's edges, because rows under 14 um beside a
macro get no tap.

Each SRAM gets a soft placement blockage on its pin side, wide enough for
five BUFx2 hold buffers on every driven data input at 0.6 density. A port
SRAM has 78 such inputs, which gives 78 x 5 BUFx2 / 0.6 over its 28 um
height, 1.73 um. RAM A has the same. RAM B has 45 driven inputs and 1.03 um.
Placement and hold repair may still fill the strip.

Pins
~~~~

Pin counts are taken from the interface's pin table.

==========  ======================================================  =====  ==========
edge        groups                                                  pins   layers
==========  ======================================================  =====  ==========
north       NoC ports (632), issue bus (47)                         679    M5, M7
south       DFI                                                     24     M5, M7
west        AXI4-Lite (112), clocks, resets, scan and test (38)     150    M4, M6
==========  ======================================================  =====  ==========

The north pins are spread evenly over the core width, an average of
0.281 um apart, alternating between M5 and M7 and each on a track clear of
the straps. Each group's stretch of the edge is its slot: 22.2 um for a port
of 79 pins and 13.2 um for the 47 issue-bus pins. The DFI pins sit over the
command column. On the west edge the scan pins of chains 0 to 7 are at the
south end and those of chains 8 to 15 at the north end, with AXI4-Lite,
clocks, resets and test between them. The pin order is given in
*Macrame-MSCH integration notes*.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. M8 and M9 carry power only.

Power grid and bumps
--------------------

Package bumps sit on a 50 um grid over the block and land on M9. The first
bump is 25 um from the die's south-west corner in x and in y. VDD and VSS
alternate along rows and columns, a checkerboard with VDD at the south-west
bump. Each landing is 20 um square. On this die that is four columns in two
rows, four bumps a rail, and every column has one bump of each rail.

==========  ===================================================================
layer       as built
==========  ===================================================================
M1, M2      rails
M5, M6      straps at 8.1 um pitch over the central half of the core (the
            select region), 5.4 um elsewhere
M5, SRAMs   four straps 0.12 um wide over each SRAM, two of each rail (three
            on ``g_ingress[1]``, with one VSS strap), midway between two M5
            pin tracks
M7          straps at 10.8 um pitch
M8          straps 1.9 um wide at 1.0 um spacing, rails alternating
M9          straps 1.9 um wide at 1.0 um spacing, each rail's straps stopping
            2 um short of the other rail's landings
vias        cut pitch {0.34 0.08} um from M6 to M7, 0.114 um from M8 to M9
==========  ===================================================================

Over the select region the M5 and M6 pitch is set from the routing demand,
because the lower straps take tracks from exactly the logic of the grant
loop. M8 takes 65.5% of its area against a ceiling of 66.7%. M8 joins the
M9 pieces that stop short of the other rail's landings.

Each SRAM has its supply stripes on M4, and only one core M5 strap of each
rail crosses a macro (5.4 um pitch over an 8.36 um macro). The 18 M4 stripes
of a rail were therefore fed through a single 0.12 um strap, which took two
thirds of the drop below M7 at the north-west ingress SRAM. The SRAM straps
join every M4 stripe and every core M6 strap of their rail with the grid's
own vias (``runs/r07_sram_straps.rst``). The pins keep their tracks, because
the straps are placed in every second gap between M5 pin tracks.

The grid is designed before timing closure and is not changed after it. It
is frozen at commit 9eeff0c, and the grid check finds the same 20,584 VDD and
20,693 VSS shapes and vias in the final layout of r11 as at its floorplan.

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

The drops of the package, the bumps and the block add. The block takes 2.7%
of the 3% and leaves 0.3% per rail to the package and bumps, which the SoC
must hold (*Macrame-MSCH integration notes*, Power and IR budget). Our IR
check therefore holds the case with each SRAM at 2.0 mW to 2.7%.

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

Power and IR as built
~~~~~~~~~~~~~~~~~~~~~

The peak workload is the testbench run ``workload``. It saturates all eight
ports with one- and two-burst requests at 80% row reuse, with refresh
running and at least 46 of the 48 queue entries valid. Power is taken over
its saturated window, 1.3 to 20.2 us, which the run prints as
``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``. The sign-off
configuration reads these names in ``[power] from_ns`` and ``to_ns`` of
``signoff/macrame_msch.toml``. Over that window the block draws 33.2 mW at
TT in the sign-off run of r11, about half the planned 60 mW:

======================  =========
part                    mW
======================  =========
SRAMs, ten              23.4
clock tree              2.8
leakage                 1.3
total                   33.2
======================  =========

The SRAM part rests on the typical-only view and the added 1.86 mW a macro,
so the power and every IR figure below are estimates.

==================================================  ===========  ===========  =====
check                                               VDD          VSS          limit
==================================================  ===========  ===========  =====
bare grid, uniform 75 mW (1.25 x 60)                1.46%        1.53%        3%
bare grid below M8, M8 and M9 ideal                 0.81%        0.78%        1.5%
sign-off, peak workload (33.2 mW)                   1.44%        1.23%        2.4%
1.25 x peak workload (case a, 41.5 mW)              1.89%        1.50%        3%
1.25 x peak, each SRAM at 2.0 mW (case b, 37.3 mW)  1.70%        1.46%        2.7%
==================================================  ===========  ===========  =====

The bare-grid runs are from the first layout, on the 64-entry netlist
(``runs/r03_first_placement.rst``), with the same grid on a 198 x 99 um die.
At 1.25 times power the split allows 1.5% on M8 and M9 and 1.5% below them,
against about 0.7% and 0.8% measured. The other rows are from the sign-off
run of r11 and from ``make ir-peak`` on its layout, which matched every
instance to the sign-off power report. Case a counts each SRAM at its
Liberty power plus ``macro_mw``, as sign-off does. The worst drop of the
workload sits at the SRAMs, which draw 70% of the power in 13% of the core,
so the uniform bare-grid load understates it.

In every row from the workload the worst VDD point is the north-west ingress
SRAM at (19.1, 81.2) um and the worst VSS point the north-east one at
(173.7, 81.2) um. The bump nearest the north-west corner, at (25, 75) um, is
a VSS bump, so VDD reaches that SRAM from (25, 25) and (75, 75) um, both
about 56 um away. On the grid without the SRAM straps case a read 3.18% on
VDD (``runs/r05_pullin_and_signoff.rst``) and missed the limit. The straps
of Power grid and bumps brought it to 1.89%.

The sign-off drop at the workload's own power scales to 1.80% on VDD and
1.54% on VSS at 1.25 times. Our solver reads case a 5% above that on VDD and
2% below on VSS. It feeds each landing as a point and takes the platform's
wire resistances. Both cases pass on the closed layout.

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
front of it. Placement buffers every port that switches.

Timing targets and results
--------------------------

=============================================  ==========================  ==================
target                                         value                       as built
=============================================  ==========================  ==================
setup                                          SS, 0.63 V, 100 C, 5% OCV   +38.2 ps
hold                                           SS and FF, 5% OCV           +9.5 ps at FF,
                                                                           +27.7 ps at SS
setup in shift                                 SS                          +3.46 ns
setup uncertainty                              40 ps
hold uncertainty                               8 ps
clock port skew, ``clk`` to ``cfg_clk``        30 ps at most
SLVT cells                                     at most 32%                 4.0%
static IR drop per rail, 1.25 x peak power     at most 3%                  1.89% (estimate)
accepted request to ACT-1, idle channel        at most 10 cycles           9
row-hit columns                                at least 500 per 1,000      500
                                               cycles
=============================================  ==========================  ==================

Both modes, ``func`` and ``shift``, are timed at SS and FF with extracted
parasitics, and TT is used for power. All 36 slack items of the sign-off run
of r11 pass. Paths that touch the SRAMs are estimates. The worst hold path
at FF is a NoC input into its port's input register
(``noc_disp_req_data[29]``), and the worst setup path in shift runs from the
reset ``rst_n`` to a NoC ready output.

The worst setup path at SS runs from an ingress rate register to its token
bucket (``g_ingress[4]``, ``rate[0]`` to ``bucket[17]``, +38.2 ps). Behind
the rate flop it passes 32 gates, ten of them full adders or majority cells:
the refill ``bucket + rate``, its compares with the capacity and with the
head's size, and the select of the next bucket. Paths of the same cone into
``head_eligible`` follow at +50.0 ps. The 1.0 RTL stays as it is. A later
release can take this cone out of the critical set by keeping the refilled
bucket in a register of its own, so that the eligibility and capacity
compares of each cycle are prepared a cycle ahead:

* each candidate of the next bucket (full, refilled, empty, spent) gets the
  rate added in parallel, ahead of the select, and the chosen sum is
  registered beside the bucket;
* the capacity and fit compares then start from that register, and the
  adders work beside them from flops, so the longest path is one adder or
  compare and a select, roughly half of today's depth;
* the rate must then be settled a cycle earlier, by a second local register
  after the configuration register, so a rate write reaches the bucket one
  cycle later than in 1.0.

This costs about 21 flops and four adders a port.

The ECO stage repairs hold to 10 ps on the routed database. The layout
tool's own timing of the final layout reads +10.1 ps of hold and +27.9 ps of
setup. Sign-off's extraction reads +9.5 ps and +38.2 ps, so 0.5 ps of the
10 ps hold margin does not carry over to sign-off.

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

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model (``tb/msch_ref_model.sv``) is a SystemVerilog
transaction model of the channel. It contains a DRAM protocol checker with
the bank states and every timing rule of the interface, the ordering rules,
and a scoreboard of requests against issue-bus and completion events. The
protocol checker and the scoreboard run in every testbench run, and the
checker is never reset with the core. The model also checks the urgent-entry
and stale-bank bounds on every ACT slot (see Urgent entries and Stale-bank
wait). Every run also has a watchdog on its
length and a drain limit after traffic stops.

The self-checking testbench is written from the interface. It drives the
AXI4-Lite and NoC inputs at the falling ``clk`` edge. It has eleven runs,
selected by ``+test=NAME`` and randomized by ``+seed=N``:

================  ============================================================
run               covers
================  ============================================================
``workload``      the peak workload for power: all ports saturated with one-
                  and two-burst requests, 80% row reuse, at least 46 queue
                  entries valid and refresh running. Prints
                  ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``, the
                  saturated window whose activity drives the power and IR
                  checks
``rowhit``        row-hit reads with refresh disabled, hits over all four bank
                  groups and pending in at least two at any time. Prints
                  ``FIGURE hit_columns_per_kcycle`` (at least 500)
``idle``          single requests on an idle channel with refresh enabled,
                  including row changes in one bank after idle precharge,
                  and a row hit accepted 0 to 13 cycles before its row's
                  idle PRE is due, and 4 cycles before from every port.
                  Prints ``FIGURE act_latency_cycles``, the worst request (at
                  most 10)
``core_reset``    ``rst_n`` alone between ACT-1 and ACT-2, during a REFpb,
                  after a write, after a write with auto-precharge and at
                  random points, the recovery sequence, recovery waiting for
                  CTRL.enable, and an access in the first cycles after
                  release
``cfg_reset``     ``cfg_rst_n`` alone in traffic with a short tREFI, with a
                  read in flight, and an access in the first ``cfg_clk``
                  cycle after release
``init_phyupd``   both resets together and the register defaults, no command
                  before ``dfi_init_complete`` and the enable bit, and PHY
                  updates in traffic and on an idle channel
``urgency``       display and camera deadlines against row-hit order, budgets
                  at the top of the range, aging, chain-head promotion, a
                  deadline passed inside the FIFO, a class-0 display request
                  that enters an empty queue, against class-3 misses with
                  scarce ACT slots and a busy rescan engine, judged at every
                  ACT slot, and budgets across a core reset alone
``ordering``      same-row requests from three ports, a full queue of one
                  row, a write and a read of one row accepted 0 to 10 cycles
                  apart, a full queue of one-burst requests, a reused ID, and
                  same-row requests at every spacing
``protocol``      column then PRE at minimum tRTP and tWR, a write with
                  auto-precharge followed by a read of the row, a new entry
                  around a last grant with auto-precharge, WCK stop and
                  restart, and mixed traffic for the turnarounds and tFAW
``refresh``       pull-in with requests arriving, a saturated row-hit load
                  with a short tREFI, a refresh reaching its limit under row
                  hits to its pair, and the debt after core reset recovery
``config``        the register map and access rules, timing writes in
                  traffic, the regulators one at a time and all eight at
                  once, a register sweep with byte strobes, group weights and
                  holds
``urgent_ports``  release 1.1 only: URGENT_PORTS read-back of written values
                  and of bits 31 to 8, video made urgent against row-hit
                  order, display cleared and never urgent, and writes during
                  saturated traffic judged on settled requests. The release
                  1.1 ``cfg_reset`` run also programs 0x13 and checks the
                  value and video urgency after ``cfg_rst_n`` alone
================  ============================================================

The sign-off command repeats these runs for every netlist and mutant, so
their time is kept short. In run r17 it measured 17.0 s of processor time
for the eleven runs and 14.7 s for the twelve of release 1.1, at a load
average above 20 (``runs/r17_bench_time.rst``). Note that the model's
sampling processes must not wait themselves, because the sign-off build
compiles a long waiting process without optimisation.

Protocol models
~~~~~~~~~~~~~~~

Reordering and the bank protocol are the block's main job, so three small
Murphi models check the commands against bank state, the select pipeline
cycle by cycle, and the queue's upkeep of the bank candidates. Their sizes,
what they leave out and what they found are described in *Macrame-MSCH
protocol models*. ``make model`` runs them outside CI, and all three pass
with every switch variant failing as it must.

Sign-off
~~~~~~~~

The ``signoff`` command, configured in ``signoff/macrame_msch.toml`` with the
specification's limits, checks the testbench on RTL and netlists, coverage
and mutants, equivalence, crossings, timing in both modes at SS and FF with
extracted parasitics, port budgets, electrical rules, the layout, the grid
and static IR drop, and DRC and LVS. CI runs the lock, design and bench
checks, the flow through global placement with the early check, and
equivalence of that netlist with the RTL. The flow from netlist to GDS took
3.4 minutes at 8 threads in the build of r11. The whole sign-off run of r11
took 45 minutes on a shared machine, most of it in the coverage check.

The sign-off run of commit 345e24a ends in ``SIGNOFF PASS macrame_msch: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``runs/r11_closure_signoff.rst``):

================================  ========================================
check                             result
================================  ========================================
testbench runs                    11 of 11
gate-level runs                   22 of 22 (synthesized and routed, four
                                  starting states each)
line and branch coverage          99.6% and 97.9%
mutants caught, all / control     29 of 30, 19 of 20
equivalence, routed to netlist    pass
equivalence, netlist to RTL       pass
reset crossings                   10, none unlisted
router violations                 0
DRC                               0 judged violations
LVS                               pass
static IR at peak workload        1.44% VDD, 1.23% VSS (limit 2.4%,
                                  estimate)
================================  ========================================

The DRC deck ran on 40 of the die's 200 windows, and 40,115 markers in 14
rules that stock blocks also break were not judged. ASAP7 has no device
extraction deck, so LVS traces metal and vias to the cells' pins. Both
equivalence checks compare with ``scan_en`` at 0 and leave the 16 scan
outputs out. The record check wrote its 17 figures to ``runs/signoff.csv``
and compared none.

Our own scripts cover what the command does not measure. All pass on the
layout of r11. The grid, four-state and views checks were also seen to fail
on their bad cases in the same session:

* a scan shift simulation through every chain (``make scan-shift``), which
  passes on the routed netlist with 16 chains and 9,701 bits;
* a four-state simulation in which no control output is unknown after
  reset (``make xcheck``), with 13 control outputs known in 51 samples;
* the SLVT share (``scripts/slvt_share.tcl``), 6.1% synthesized and 4.0%
  final;
* utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers against this floorplan (``scripts/check_floorplan.py``), with
  23,225 checks and none failed;
* the supply grid of the final layout against the floorplan's
  (``make check-grid``), with no shape or via missing or added;
* the IR figure at 1.25 times power, in case a and case b (``make ir-peak``,
  see Power and IR as built);
* the hand-off views against flat timing of the final layout
  (``make check-views``, see *Macrame-MSCH integration notes*, Hand-off
  views);
* the clock trees and the ``scan_en`` tree against their bars (``make
  clock-report``, see Clock report), which passed on the layout of r11 in run
  r13 and failed on its bad case there.

The block is flat, so no timing across a hierarchy is needed.

Release 2.0: the LPDDR5X-7500 grade
-----------------------------------

Release 2.0 is a second speed grade of the block for LPDDR5X-7500 parts:
release 1.1's function with ``clk`` at 937.5 MHz (1.0666 ns, rounded to the
stricter side) and ``cfg_clk`` at 468.75 MHz, dropped into the slot of
release 1.0. One column command every second cycle on row hits then carries
the 15.0 GB/s of a x16 LPDDR5X-7500 channel. Releases 1.0 and 1.1 stay the
6400 grade and are built from the same tree. The grade's sources and
settings are in ``g7500/`` and its build in ``build/g7500``. Its sign-off
configuration is ``signoff/macrame_msch_7500.toml`` with the locked limits
``signoff/macrame_msch_7500.limits.toml``. What differs at the ports and
registers is given in *Macrame-MSCH LPDDR5X-7500 interface*.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Uncertainty, derates, corners and the 30 ps between the clock pins are those
of release 1.0. Each port budget keeps its share of its clock's period, and
``g7500/constraints/func.sdc`` rounds each figure up:

===========================  ========  =======  ========  ========  =========  =========
interface                    clock     share    input     output    left in    left out
===========================  ========  =======  ========  ========  =========  =========
NoC request and completion   clk       44, 40%  469.4 ps  426.7 ps  526 ps     540 ps
issue bus ``dp_issue_*``     clk       36%                384.0 ps             580 ps
DFI command and status       clk       48, 50%  512.0 ps  533.3 ps  474 ps     419 ps
AXI4-Lite ``axil_*``         cfg_clk   44%      938.7 ps  938.7 ps  1,101 ps   1,068 ps
===========================  ========  =======  ========  ========  =========  =========

The time left inside follows the rule of Port budgets, with the grade's
periods. Scan ports keep half a ``clk`` cycle (533.3 ps) in ``func``, and
shift is unchanged at 100 MHz.

RTL changes
~~~~~~~~~~~

``g7500/rtl/`` holds the grade's RTL as whole files. ``make g7500-rtl-diff``
prints its difference from the patched 1.1 copy. The changes are timing
changes only, with no register added, removed or moved:

* The token bucket's capacity test (bucket plus rate above the capacity) and
  the head's fit (bucket plus rate at least 256 times the head's bursts) are
  the signs of three-operand sums formed in carry-save form straight from
  the bucket, rate, depth and head registers, so neither waits for the
  refill sum. In release 1.0 the refill sum, its compares and the next
  bucket's select came one after the other behind the rate flop.
* The room for the SRAM's next head, alone or after the current head, is
  formed from registers. Below capacity the room after the head is the spent
  sum in whole bursts. Only a compare with the next head's 4-bit length
  follows the SRAM read, where the increment and a second sum did before.
* The deadline stamp adds its late unit (all ones when the time base has
  just advanced) in carry-save form with the time base and the budget.
* In the command queue, the rescan pointer is taken from a parallel prefix
  of the waiting or new requests, formed side by side for both, where it was
  the picked bit with one subtracted. This is the grant's path into the
  rescan, which the synthesis estimate named once the bucket was shorter.

The grant loop stays a one-cycle loop and is not changed. The baseline
(``runs/r18_g7500_baseline.rst``) gave it +75.8 ps from the tracker's ready
flags back to them and +46.9 ps into the select's register, above the
bucket's +37.5 ps, so the loop's depth needed no change at this clock.

Proof of function
~~~~~~~~~~~~~~~~~

The grade's RTL is proven equal to the patched 1.1 RTL by the equivalence
checker, module by module (``make g7500-rtl-equivalence``). Each module of
the grade is synthesized with every register kept and proven against both
RTLs, registers free and paired by the checker, sub-units compared at their
pins. All twelve modules, the two changed ones among them, are equivalent
from any power-up state, so ``g7500/unproven.txt`` lists none. The flat top
is proven too (``make g7500-rtl-equivalence-top``, 72 s). Only the default
parameters are proven (48 queue entries). The bench is release 1.1's, run at
the grade's period, and is not changed for this release. A lockstep simulation of both RTLs
with random traffic, register writes at random cycles, both resets and the
test inputs driven compares every output in every cycle (``make
g7500-lockstep``, in CI). Each check is seen to fail on its bad case: a
changed bucket compare for the proof, and an output one cycle late for the
lockstep run.

Closure
~~~~~~~

The grade keeps the 1.0 floorplan and flow. Synthesis at 1.0666 ns spends
more SLVT than at 1.25 ns, and the layout's ECO stage then repairs setup to
60 ps on the routed database by threshold swaps alone
(``g7500/flow/settings.tcl``), which cost no area. Upsizing and buffering
for setup are left out of that repair. Hold repair is as in release 1.0.

======================================  ============  ============  ============
figure                                  baseline      grade, RTL    grade, with
                                        (r18)         changes       swaps (r19)
======================================  ============  ============  ============
synthesized cells                       51,140        51,988        51,988
SLVT share, synthesized                 10.4%         10.3%         10.3%
starting utilization, netlist           52.03%        52.07%        52.07%
setup at placement (layout tool)        +17.9 ps      +27.8 ps      +27.8 ps
setup after routing (layout tool)       +37.5 ps      +33.5 ps      +33.5 ps
setup after the ECO stage               +37.6 ps      +33.6 ps      +60.0 ps
cells swapped to a faster threshold     none          none          68
hold buffers of the ECO stage           888           948           948
layout tool's design area, final        11,033 um2    11,123 um2    11,123 um2
======================================  ============  ============  ============

The floorplan check counts starting utilization from the floorplan stage,
with the SRAM inputs' hold buffers, and reads 52.51% for the grade, within
the rules' band of 51% to 53%.

Power and IR
~~~~~~~~~~~~

The peak workload is release 1.0's at 937.5 MHz, and each SRAM counts at
2.34 mW in the specification's accounting (2.0 mW at 800 MHz, scaled by the
clock). Sign-off counts each SRAM at its Liberty power plus ``macro_mw``,
2.17 mW, which brings the least-used SRAM (0.18 mW by its Liberty at
937.5 MHz) to 2.35 mW. In the case with each SRAM at 2.34 mW the block is
held to 3% less the package's share at the grade's current: 39 mohm a rail
at 63.1 mA drops 0.35%, which leaves the block 2.65%. The IR script computes
that share from the rail's current (``IR_PACKAGE_OHM``), and its bad case
gives the package ten times the resistance.

Results
~~~~~~~

The whole sign-off run of commit 780bafb ends in ``SIGNOFF PASS
macrame_msch_7500: 29 passed`` (``runs/r19_g7500_closure.rst``, figures in
``runs/signoff.csv``), and every own check passes on the same layout.

=============================================  ==========================  ==================
target                                         value                       as built
=============================================  ==========================  ==================
setup                                          SS, 0.63 V, 100 C, 5% OCV   +68.7 ps
hold                                           SS and FF, 5% OCV           +11.4 ps at FF,
                                                                           +24.9 ps at SS
SLVT cells                                     at most 32%                 8.38%
starting utilization                           51% to 53% (floorplan       52.51%
                                               rules)
static IR drop per rail, 1.25 x peak power,    at most 3%                  2.19% (estimate)
SRAMs at Liberty plus ``macro_mw``
static IR drop per rail, 1.25 x peak power,    at most 2.65%               1.99% (estimate)
each SRAM at 2.34 mW
static IR drop at peak power (sign-off)        at most 2.4%                1.50% (estimate)
accepted request to ACT-1, idle channel        at most 10 cycles           9
row-hit columns                                at least 500 per 1,000      500
                                               cycles
=============================================  ==========================  ==================

After the swaps the worst setup paths at SS lie within 7 ps of each other
in several units: the deadline stamp into the FIFO write data of port 2
(+68.7 ps), the select's ``g_pre`` and ``g_entry`` from the queue's
candidates (+71.8 and +72.3 ps), the rescan search and the rescan pointer
(+72.2 to +75.0 ps). Hold repair inserted 948 buffers in the ECO stage, as
many as before the swaps.

Release 2.1: spare cells
------------------------

Release 2.1 is release 2.0 laid out again with spare cells, so that a later
change of function needs new metal masks only. Function, RTL, netlist,
clocks, limits and the drop-in slot are release 2.0's. The spare plan is
``g7500/flow/spare_plan.tcl``, which the flow reads only when ``PNR_SPARES``
names it, so release 2.0's build does not see it. The layout builds in
``build/g7500s`` from release 2.0's synthesized netlist, and its sign-off
configuration is ``signoff/macrame_msch_7500_spares.toml`` with the locked
limits of release 2.0 and its ``[frozen]`` table against the 1.0 layout.

Clusters
~~~~~~~~

A cluster is one tie-low cell and one cell of each kind that a fix of this
design uses, at the netlist's common RVT drive. The synthesized netlist's
mix (``make g7500s-spare-mix``, 42,432 logic cells) shows each kind in use,
and the AND-OR and OR-AND gates, a third of the logic, are what an AOI22 or
OAI22 with an inverter replaces in a fix:

==========  ========================  ========  ==========  ================
kind        cell                      area      share of    stands for
                                      um2       netlist
==========  ========================  ========  ==========  ================
inverter    ``INVx1_ASAP7_75t_R``     0.044     22.2%       INV
buffer      ``BUFx2_ASAP7_75t_R``     0.073     0.5%        BUF
NAND2       ``NAND2x1_ASAP7_75t_R``   0.087     1.6%        NAND2
NOR2        ``NOR2x1_ASAP7_75t_R``    0.087     2.2%        NOR2
AND2        ``AND2x2_ASAP7_75t_R``    0.087     7.5%        AND2
OR2         ``OR2x2_ASAP7_75t_R``     0.087     3.4%        OR2
AOI22       ``AOI22x1_ASAP7_75t_R``   0.146     33.6%       AO, AOI
OAI22       ``OAI22x1_ASAP7_75t_R``   0.146     10.8%       OA, OAI
XOR2        ``XOR2x2_ASAP7_75t_R``    0.160     3.5%        XOR2, XNOR2
flip-flop   ``SDFHx1_ASAP7_75t_R``    0.365                 the chains' flop
tie-low     ``TIELOx1_ASAP7_75t_R``   0.044
==========  ========================  ========  ==========  ================

Wider gates (14.7%) are built from two of these. A cluster with its
``clk`` flop takes 1.33 um2. Every spare input is tied to its own cluster's
tie-low cell, at most 22 inputs on a tie net against the bound of 24 that
the scan enable tree keeps, and gate outputs are left open. Spare flops are
sinks of their clock's tree and are stitched into the chains of their clock
like every other scan flop, with SE on ``scan_en`` and only D tied. Instances
are named ``spare_<cluster>_<kind>``, with the copy or bit number appended
where a cluster has more than one of a kind: ``l<n>`` for the lattice,
``c<n>`` for added ``cfg_clk`` flops, ``s<n>`` for SLVT sites and the
field's name (``trcd``) for the TIMING extras.

Lattice
~~~~~~~

Every standard cell must have a complete cluster within 20 um, Manhattan
distance between centres. Rows of anchors run along the core's bottom and
top edges and evenly between, and odd rows are offset by half the spacing
along the row. With rows s apart and anchors 2h apart along a row, no point
is farther than (s + h) / 2 from an anchor. The plan sets that figure, the
pitch, to 17.5 um: a cluster spreads its cells up to 1.1 um from its centre,
and the flow samples the rows every 0.5 um on every second row, which can
miss about 0.5 um. Seven rows then lie 15.66 um apart with anchors 38.7 um
apart along them (35 anchors). Anchors over a macro are dropped, and every
hole that the samples still find beyond 19.5 um gets a cluster where it
covers most of the hole, which took 10 more clusters around the SRAMs. The
lattice is placed and fixed at the floorplan, after the macros and taps, so
placement, the clock trees and routing are built around it.

The pitch was chosen at the floorplan stage (``runs/r20_g7500s_spares.rst``).
At 18 and 18.5 um more holes opened than the longer pitch saved, and an
anchor offset along the rows moved the edge anchors away from the core's
edges and cost 8 to 16 clusters more.

Flip-flops by clock
~~~~~~~~~~~~~~~~~~~

Every cluster carries a ``clk`` flop. The clusters nearest to the holes of
the configuration registers' box (x 0 to 46 um, y 24 to 86 um, where release
2.0 placed its ``cfg_clk`` registers) carry a ``cfg_clk`` flop as well, 11
of them. Timing-driven placement pulls a few configuration registers toward
the units that read them, such as AGING bits toward the queue, and in the
first placement of the plan one lay 32 um from every ``cfg_clk`` spare. So
after global placement each ``cfg_clk`` register farther than 18 um from
every ``cfg_clk`` spare gets a cluster of a tie-low cell and a ``cfg_clk``
flop beside it, before the chains are stitched. Five were added, two east of
the box and three inside it, where the lattice's flops lie up to 19.5 um
away. A ``cfg_clk`` spare never stands for a ``clk`` register, because the
reach report counts flops by the chain's clock.

SLVT gates
~~~~~~~~~~

A fix through metal can neither swap a threshold nor resize. The ECO stage's
threshold swaps left release 2.0's tightest cones near 60 ps, so the
regions of those cones get SLVT sites, each a tie-low cell, a NAND2x2 and a
NOR2x2 (0.34 um2). A region is the set of its registers, because the flat
netlist's gates carry no unit name: the token bucket (``bucket``,
``head_eligible``), the select (``u_select``) and the tracker's grant loop
(``bank_open``, the ready flags, ``block``, ``idle_ok``), 458 registers.
After legalization every such register without both SLVT gates within 9 um
gets a site in the free sites nearest to it, which leaves 1 um for the
moves of the clock tree's repairs against the 10 um of the plan. That took
37 sites.

TIMING register extras
~~~~~~~~~~~~~~~~~~~~~~

The grade's most likely first fix sets TIMING0 to TIMING5's reset values
for a LPDDR5X-7500 part (*Macrame-MSCH LPDDR5X-7500 interface*, Timing
registers). ``scripts/timing_reset_bits.py`` counts from the RTL the reset
bits that change: a field that stands for a time is scaled from 1.25 ns to
1.0666 ns cycles and rounded up, and tCCD_S, tCCD_L and tRTRS, which are
given in clock cycles, keep their values. 45 bits in 17 fields change, among
them tRFCpb (224 to 263, seven bits) and tpbR2pbR (72 to 85, four bits).
Each bit gets one two-input gate beside its register, an OR2 where the bit
sets and an AND2 where it clears, with one tie-low cell a field. Placement
moves these registers, so the extras are placed after global placement,
beside the placed registers, and fixed before legalization and the clock
tree. The committed list ``g7500/flow/spare_timing_bits.tcl`` is generated,
and CI compares it with the generator's output.

Insertion cost and cones
~~~~~~~~~~~~~~~~~~~~~~~~

A fix through one spare gate costs the path the gate, the wire to the spare
and back, and the driver's extra load. ``scripts/spare_cost.tcl`` measures
it at SS with the flow's wire estimate, for a flop and a gate driving two
typical loads, and fits the worse driver (worst residual 5.7 ps):

===========================  ==========  ==========  ==========
spare                        at 0 um     at 10 um    at 20 um
===========================  ==========  ==========  ==========
NAND2x1 RVT (lattice)        31 ps       65 ps       107 ps
NAND2x2 SLVT (SLVT sites)    25 ps       42 ps       70 ps
===========================  ==========  ==========  ==========

The plan's cost model is 25 ps + 3.8 ps/um + 3 ps for RVT and 16 ps +
2.5 ps/um + 3 ps for SLVT. An RVT gate 20 um away thus costs about 105 ps,
well above the 40 ps that the plan of the spares first assumed, and most
fixes on a tight cone need an SLVT site or an RVT gate within a few microns.
The reach report names every endpoint whose setup slack is below the
cheapest one-gate insertion from the spares around it.

Area
~~~~

The floorplan check counts starting utilization from the floorplan stage as
before, and adds every spare at its own size from the final layout, wherever
the flow inserted it.

===============================  ===========  ========
spares                           cells        area
===============================  ===========  ========
lattice, 45 clusters             506          63.71 um2
``cfg_clk`` flops beside strays  10           2.04 um2
SLVT sites, 37                   111          12.41 um2
TIMING extras, 17 fields         62           4.68 um2
total                            689          82.84 um2
===============================  ===========  ========

Starting utilization is 52.97% with the spares and 52.51% without, within
the floorplan rules' band of 51% to 53%. The spares leave 0.03 points
(about 5 um2) of the band.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix is mapped onto the nearest free spares of the kinds it needs,
and only the wires change: the spare's inputs are cut from its tie net and
joined to the new signals, and its output to the load. A new register uses
a spare flop of its clock, which is already on the clock tree and in a
chain. The tape-out base is pinned by ``g7500/base_2.1.csv``, the sha256
digests of the final DEF, netlist and GDS with the version of each step's
tool. ``make g7500s-base-check`` compares a rebuild with them, and a
metal-only change starts only from a rebuild that matches. The GDS carries
no timestamps, so a rebuild repeats it byte for byte.

Hold repair
~~~~~~~~~~~

Release 2.0's ECO stage inserted 948 hold buffers for 128 ends that missed
its 10 ps margin at FF. Followed to their ends, more than four in five sit
before scan and data inputs that already had 10 to 25 ps of hold at FF
ahead of the stage: the repair also kept slack in hand at ends that met the
margin. Release 2.1's spare plan sets ``eco_hold_padding`` to 0, so its ECO
stage mends only the ends that miss the margin: 77 buffers and 13 resized
cells for the same 84 ends that the first 2.1 layout mended with 958
buffers. The sign-off hold at FF went from +10.6 to +9.0 ps, and the cell
area from 8,795 to 8,728 um2 (``runs/r21_release_2v1_hold_and_rebuild.rst``,
``make hold-buffers``). Placement, the clock tree and routing are the same,
so the spares and their reach are unchanged.

Results
~~~~~~~

The whole sign-off run of ``signoff/macrame_msch_7500_spares.toml`` on the
layout built from commit 2e5edfe ends in ``SIGNOFF PASS
macrame_msch_7500_spares: 29 passed``
(``runs/r21_release_2v1_hold_and_rebuild.rst``, figures in
``runs/signoff.csv``). ``equiv`` and ``rtl`` pass on the netlist
with its spares, and ``structure`` needs no entry for them. Every own check
of release 2.0 passes on the 2.1 layout, and so do the spare-reach report,
the TIMING list and the digest check, each with its bad case.

=============================================  ==========================  ==================
target                                         value                       as built
=============================================  ==========================  ==================
setup                                          SS, 0.63 V, 100 C, 5% OCV   +65.4 ps
hold                                           SS and FF, 5% OCV           +9.0 ps at FF,
                                                                           +22.1 ps at SS
complete cluster within                        20 um of every cell         19.36 um worst,
                                                                           17.58 um p95
spare flop of the register's clock within      20 um                       18.74 um (clk),
                                                                           17.06 um (cfg_clk)
SLVT gates within                              10 um in their regions      9.15 um worst
TIMING extras within 20 um of their registers  45                          45
SLVT cells                                     at most 32%                 9.63%
starting utilization                           51% to 53% (floorplan       52.97%
                                               rules)
static IR drop per rail, 1.25 x peak power,    at most 3%                  2.20% (estimate)
SRAMs at Liberty plus ``macro_mw``
static IR drop per rail, 1.25 x peak power,    at most 2.65%               2.00% (estimate)
each SRAM at 2.34 mW
static IR drop at peak power (sign-off)        at most 2.4%                1.51% (estimate)
=============================================  ==========================  ==================

The worst setup path is now a NoC input (``noc_sys_req_data[41]`` into the
ingress word of port 7). The worst hold paths run between neighbouring
registers: ``u_select.act2_slot`` to ``g_candidate[0]`` at SS (+22.1 ps)
and the queue's ``miss_valid[17]`` to ``miss_valid[21]`` at FF (+9.0 ps).
The peak workload draws 39.18 mW, against 39.05 mW in release 2.0. The
13 endpoints that the reach report lists (61.1 to 81.3 ps against a
cheapest insertion of 68.6 to 85.1 ps) all lie in the queue's rescan.

Release 2.2: TIMING reset values in metal
-----------------------------------------

Release 2.2 resets TIMING0 to TIMING5 to the values of a LPDDR5X-7500 part
(*Macrame-MSCH LPDDR5X-7500 interface*, Reset values of release 2.2), so
that traffic can start after the joint reset without a TIMING write. The
change is made in metal only on the 2.1 tape-out base: every cell keeps its
master, place and orientation, fill included, and only wires and vias
change. The RTL is ``g7500/rtl`` patched by ``eco/metal/rtl.patch``, which
changes the five reset words of TIMING0 to TIMING4 and nothing else; TIMING5
keeps tRTRS. Only the joint reset (``both_reset``) loads them, as before.
The layout builds in ``build/g7500m`` and signs off with
``signoff/macrame_msch_7500_metal.toml``, which includes release 2.0's
locked limits.

Mapping
~~~~~~~

The patched RTL is synthesized once (``make g7500m-synth``), for the
netlist that ``equiv`` compares against. For a bit whose reset value changes
from 0 to 1 the new next state is the old one OR ``both_reset``, and for a
bit that changes from 1 to 0 it is the old one AND NOT ``both_reset``,
whatever the old function's structure, because the old D input already
equals the old reset value whenever ``both_reset`` is high. Each of the 45
bits therefore takes its TIMING extra: the extra's inputs leave the field's
tie net for the register's old D net and a reset of the needed polarity,
and its output drives the register's D pin. Each old D net had the
register as its only load, so it now runs from its driver to the extra.

``eco/metal/plan.py`` finds the reset polarities by function: it evaluates
every net that depends only on the two synchronized resets
(``u_core_reset.u_bypass/Y`` and ``u_config_reset.u_bypass/Y``) from the
cells' Liberty functions. A polarity is taken from an existing net when that
net runs inside the box of the 45 registers (x 8.4 to 32.9 um, y 35.4 to
48.6 um); otherwise one lattice gate makes it for the whole group.

==================  ==========================  ===============================
polarity            source                      loads added
==================  ==========================  ===============================
``both_reset``      ``net1229``, the buffered   27 OR2 extras (43 loads in
                    NOR2 that already feeds     all); tapped on M2 at
                    the enables of the TIMING   (13.005, 44.199) um
                    registers' clock gates
NOT ``both_reset``  ``spare_l16_or2``, from     18 AND2 extras; its inputs
                    ``net1126`` (configuration  tap ``net1126`` on M4 at
                    reset tree) and             (17.613, 50.604) um and
                    ``net2722`` (core reset     ``net2722`` on M2 at
                    tree)                       (15.273, 48.141) um
==================  ==========================  ===============================

The nets of NOT ``both_reset`` that exist run at y 58.4 um and above,
outside the registers' box, so the lattice OR2 of cluster l16, in the
middle of the clear bits (22.0 um from the farthest), makes it. No other
OR2 lies within 20 um of the clear extras' centre, so no choice leaves a
second OR2 in reach; the reach report lists the hole that its use leaves.
The spares used are the 45 extras and ``spare_l16_or2``, 46 of 689.

Wiring
~~~~~~

Every net keeps its 2.1 shapes on every layer, the nets that gain or lose
a pin included. The stage ``eco/metal/layout.tcl`` runs in four sessions
(``make g7500m-layout``):

* It checks the 2.1 final DEF, netlist and GDS against
  ``g7500/base_2.1.csv`` and stops on a mismatch, then rewires the spares
  on the routed 2.1 database and writes its DEF.
* ``eco/metal/splice.py`` prunes each net that lost a connection to the
  routing that still joins its pins: the routing is read as a graph of
  points joined by segments and vias, and an end that serves no pin is
  taken away until none is left, so a removed connection takes only its
  own branch. It then picks a tap for each net that keeps its routing and
  gains pins: the nearest point of the net's own M2, M3 or M4 wire to the
  new pins' centre where a via to the next layer has a free track's pitch
  around it.
* A scratch session reads that DEF, holds every other net as special
  wiring, and routes only the new nets, the nets left without routing and
  one branch net for each tap, which ends on a pin drawn over the tap's
  via, on M2 to M4 (global and detailed routing, 0 violations).
* The routed branches are spliced into the DEF with the tap vias, and the
  last session writes the final database, DEF, parasitics and netlist.

The stage repeats byte for byte at the flow's thread count.

============================================  ======================
change                                        count
============================================  ======================
nets whose routing changed                    112
new nets (45 D inputs, NOT ``both_reset``)    46
old D nets routed again from their driver     45
tie nets that lost all routing (17 fields)    17
tie net that lost two branches (cluster l16)  1
nets that kept all routing and gained a       3
branch
paths added (M2, M3, M4, V1, V2, V3)          207, 280, 147, 183,
                                              239, 271
paths removed (M2, M3, M4, V1, V2, V3)        182, 112, 17, 154, 170,
                                              32
============================================  ======================

Masks
~~~~~

The mask report (``make g7500m-mask-report``, ``scripts/mask_report.py``)
compares the 2.2 GDS with the 2.1 GDS layer by layer after flattening. Six
layers differ: V1, M2, V2, M3, V3 and M4. M1 is unchanged, because each new
V1 lands inside a cell pin, and no layer from V4 up differs. These six masks
are remade; every base layer and every mask from V4 up is release 2.1's.

Timing and loads
~~~~~~~~~~~~~~~~

The rewired D inputs carry one gate and a few microns of wire more than in
release 2.1. In the layout tool's timing of the final database their worst
setup slack is +236.6 ps and their worst hold slack +58.4 ps, against
+65.4 ps and +9.0 ps for the whole block, so no path needed a mend.
``net1229`` now drives 43 loads with 38.3 fF against the 92.2 fF that its
BUFx2 allows, and the OR2 drives 18 loads with 19.0 fF against 92.2 fF.
The sign-off run's ``electrical`` check finds no slew, capacitance or fanout
over its limit.

Results
~~~~~~~

The whole sign-off run of ``signoff/macrame_msch_7500_metal.toml`` on the
layout built from commit 0a9e63f ends in ``SIGNOFF PASS
macrame_msch_7500_metal: 29 passed`` (``--record``, which wrote the 2.2 rows
of ``runs/signoff.csv``; ``runs/r22_release_2v2_metal.rst``). Its
``[frozen]`` check against the 2.1 final DEF reports 0 changes in
``base_layers``, the clock tree, ports, pins, pin order, outline and each
layer from V4 to M9, and its goals hold cells added, removed, moved and
resized at 0, with 112 nets rerouted. ``equiv`` compares the netlist with
the patched RTL's netlist and ``rtl`` with the patched RTL; both pass.
Every own check of release 2.1 passes on the 2.2 layout, each with its bad
case, and so do the wiring check, the mask report, the reach report with
the rules for used spares, the stage's base check and the proof of the RTL
against release 2.0.

=============================================  ==========================  ==================
target                                         value                       as built
=============================================  ==========================  ==================
cells added, removed, moved, resized           0                           0
masks that change                              M1 to M4 and V1 to V3       V1, M2, V2, M3,
                                                                           V3, M4
setup                                          SS, 0.63 V, 100 C, 5% OCV   +65.4 ps
hold                                           SS and FF, 5% OCV           +9.0 ps at FF,
                                                                           +22.1 ps at SS
TIMING bits served                             45, within 20 um            45
static IR drop per rail, 1.25 x peak power,    at most 3%                  2.17% (estimate)
SRAMs at Liberty plus ``macro_mw``
static IR drop per rail, 1.25 x peak power,    at most 2.65%               2.00% (estimate)
each SRAM at 2.34 mW
static IR drop at peak power (sign-off)        at most 2.4%                1.49% (estimate)
SLVT cells                                     at most 32%                 9.63%
=============================================  ==========================  ==================

The peak workload draws 38.28 mW against 39.18 mW in release 2.1, because
its traffic now runs from reset at the part's timing values, which are
longer than the LPDDR5X-6400 values that release 2.1's workload ran with.
The throughput and latency figures of the bench are unchanged (500 columns
a thousand cycles, 9 cycles to ACT).

Release 3.0: power recovered
----------------------------

Release 3.0 is the grade's second tape-out base. It has release 2.2's
function, cycle by cycle at every output, with the TIMING reset values in
the RTL, and it is laid out afresh in the 1.0 slot with the 2.1 spare plan.
The RTL is whole files in ``g7500lp/rtl`` (``make g7500lp-rtl-diff``
prints their difference from the 2.2 RTL), the settings are in
``g7500lp/flow``, and the build is ``build/g7500lp``. It signs off with
``signoff/macrame_msch_7500_lp.toml``, which includes release 2.0's locked
limits and [frozen] table against the 1.0 layout, and the bench is the
locked bench of release 2.2.

Power bound
~~~~~~~~~~~

Logic and clock power is the sign-off's ``power_mw`` less its
``macro_power_mw``, because the grade's accounting counts each SRAM at a
fixed 2.34 mW whatever its reads. Release 2.2's whole sign-off run read
38.283 mW and 26.529 mW, so 11.754 mW, and the bound is 85% of it,
9.991 mW, which the configuration carries rounded down as a goal of at most
9.990 mW on ``power_mw - macro_power_mw``. A second goal asks for at least
20 ps of setup slack. The least-used SRAM draws 0.172 mW by its Liberty in
the window, in 2.2 and 3.0 alike, so ``macro_mw`` stays 2.17 mW.

Breakdown
~~~~~~~~~

``scripts/power_breakdown.py`` (``make power-breakdown``) reads the
sign-off's power of a layout and splits it into groups, units, gating
coverage and the nets and instances that draw the most. A register's
clock-pin power is its power in a second timing session in which every
flop pin but the clock is held still. At the peak workload of release 2.2
the register clock pins drew 5.18 mW, 5.13 mW of it at the 4,588 flops that
no gate stopped, and the clock tree 3.25 mW, mostly in leaf buffers that
drive those flops. So the work went first to flop banks that are clocked
every cycle and load seldom:

==========================  ========  =====================================  ========
bank                        flops     loads                                  2.2 mW
==========================  ========  =====================================  ========
bank timers (act, pre,      800       while running or at a command of the   0.99
col wait)                             last cycle
queue candidates (hit and   704       at a scan or an offer of their bank    0.85
miss fields of 32 banks)
queue predecessors and      528       at the link and at column grants of    0.58
burst counts                          their entry
ingress buckets             160       only while the port is regulated       0.18
link register               35        at each accepted request               0.04
==========================  ========  =====================================  ========

Changes and savings
~~~~~~~~~~~~~~~~~~~

Each step was judged on a routed layout with the sign-off's power alone on
the same workload and window (``runs/r23_release_3v0_power.rst``).

* RTL, first round (1.624 mW): 193 new gates. Each bank's hit and miss
  candidate fields sit behind two gates that open at a scan or an offer of
  that bank, each queue entry's predecessor and burst count behind two, the
  link register behind one, and each bank's timers behind one. The
  registers behind a gate lose their hold muxes, which pays for the gates.
* RTL, second round (0.395 mW): the single timer gate of a bank was open in
  60% of the window, because one of its three timers ran most of the time,
  so each timer got its own gate (duty 0.521, 0.192 and 0.044). Each port's
  bucket got a gate that opens only while the port is regulated or its
  bucket is below capacity.
* Clock tree (0.204 mW): the leaves aim at 60 ps of slew at SS instead of
  45 ps, which is 46 ps at TT against the kit's 60 ps, so the tree uses
  smaller leaf buffers.
* Power recovery (0.037 mW): the ECO stage gives setup slack beyond 90 ps
  to power, by size and threshold, timed at every corner, with the spares
  held by ``set_dont_touch`` and a hold repair after it. Most cells were
  already RVT at the smallest drive, so little was left.

Every new gate is an ``msch_clock_gate`` whose SE pin takes ``scan_en``, as
the existing gates do, and its flops stay in the scan chains of ``clk``.
With ``scan_en`` high a gate is open and loads its bank where 2.2 held it,
so the proof and the lockstep run hold ``scan_en`` at 0 and still drive
``test_mode`` and both resets, and shift is covered by the scan shift
simulation. The 3.0 RTL is proven equal to the 2.2 RTL module by module
(``make g7500lp-rtl-equivalence``) and runs in lockstep with it.

Timing and area
~~~~~~~~~~~~~~~

The recovery margin of 90 ps lies above 2.1's dearest cheapest insertion
(85.1 ps), so recovery takes no endpoint below what one spare gate costs.
The reach report finds no endpoint beyond a one-gate insertion, against 13
in release 2.1, and fails above 13. The ECO stage mends only the hold ends
that miss its 10 ps aim (72 buffers). Starting utilization is 52.21%
without spares, below release 2.0's 52.51%, and 52.64% with them, within
the band of 51% to 53%.

Results
~~~~~~~

============================================  ==================  ==================
target                                        2.2                 3.0
============================================  ==================  ==================
logic and clock power, peak (at most 9.990    11.754 mW           9.494 mW (80.8%)
mW)
``power_mw``, peak                            38.283 mW           36.021 mW
idle power (logic and clock)                  10.592 (9.303) mW   7.848 (6.559) mW
setup at SS (at least 20 ps)                  +65.4 ps            +71.6 ps
hold at FF / SS                               +9.0 / +22.1 ps     +9.3 / +11.6 ps
SLVT cells                                    9.63%               9.52%
static IR drop at peak (sign-off)             1.49% (estimate)    1.47% (estimate)
cones beyond one insertion                    13 (2.1)            0
============================================  ==================  ==================


Releases 1.2 and 3.1: the mends
-------------------------------

Release 1.2 is the LPDDR5X-6400 grade and release 3.1 the LPDDR5X-7500 grade,
each with nine defects of the earlier releases mended at their causes and
laid out afresh in the 1.0 slot. Release 1.2 is release 1.1's function
(URGENT_PORTS included) with the mends, in ``rtl/``, laid out with the 1.0
flow. Release 3.1 is release 3.0's function with the same mends, in
``g7500lp/rtl/``, laid out with the 3.0 flow and spare plan. The rules that
the mends give are the interface's, each in its own section:

=====================================  =========================================
defect of the earlier releases         rule after the mend (interface section)
=====================================  =========================================
ACT-2 slot decoded from DFI's own      ACT-2 only of a granted ACT-1, held in a
output, stuck at power-up              flop that reset clears (Resets)
auto-precharge against tRAS and tWR    last burst held until its bank could take
                                       a PRE (Auto-precharge)
aged low class waiting for good        long-aged entry made urgent in turn
                                       (Aging, Command selection)
queue filled to 47                     fills to 48 (Request path and latency)
readiness dropped without a grant      only the granted bank (Command selection)
no column for some WCK settings        WCK runs to the CAS's first column (WCK)
head longer than the depth blocked     a full bucket passes any head (Bandwidth
                                       regulator)
auto-precharge wait wrapped at 0 and   full sum up to 510, 0 for no spacing
stopped at 255                         (Timing rules, Registers)
recovery covered only tRAS, tWR and    511 cycles before the PREabs (Resets)
tRFCpb at the values now
=====================================  =========================================

Cost and layout
~~~~~~~~~~~~~~~

The first form of the mends started at 54.63% (1.2) and 55.38% (3.1, with
spares) by the floorplan check, against its band of 51 to 53%. The hold of
auto-precharge requests on the bank's PRE readiness, in place of per-bank
compares, the long-aged bit on the compare that already sets the aged bit,
one flag per bank for the row rule and no turn pointer for tied misses
brought release 1.2 to 52.47%. Release 3.1 builds its netlist for area (the
best of four seeds), 9,377.7 um2 against 9,466.7 um2, and starts at 52.91%
with spares (52.47% without). Its ECO stage repairs setup to 90 ps by
threshold swaps and sizing, which the starting utilization does not count,
so that the queue's rescan and starvation-pick endpoints keep room for a
spare gate: the reach report counts 6 cones beyond a one-gate insertion
against its bound of 13, where a repair to 60 ps by swaps left 34.

Results
~~~~~~~

Both releases were signed off on the build of commit b535599's inputs, one
``make signoff`` with ``--record`` (``runs/r24_releases_1v2_3v1_mends.rst``).

=====================================  ==================  ==================
figure                                 1.2 (6400)          3.1 (7500)
=====================================  ==================  ==================
sign-off                               SIGNOFF PASS, 28    SIGNOFF PASS, 29
setup at SS                            +72.7 ps            +89.1 ps
hold at FF / SS                        +10.8 / +29.7 ps    +2.3 / +17.3 ps
starting utilization                   52.47%              52.91% (52.47%
                                                           without spares)
cells synthesized / placed             51,666 / 62,220     51,016 / 62,037
logic and clock power, peak            10.202 mW           9.228 mW (goal
                                                           9.990)
SLVT share, final netlist              4.84%               8.37%
cones beyond a one-gate insertion      no spares           6 (at most 13)
mutants caught, all / control          28/30, 18/20        29/30, 18/20
coverage, lines / branches             100%, 99.1%         100%, 99.1%
bench figures                          500, 9              500, 9
=====================================  ==================  ==================

The mutants that survive are listed in the README's open items; no better
test was written for them in these releases.

Releases 1.3 and 3.2: auto-precharge hold
-----------------------------------------

Releases 1.3 (6400 grade) and 3.2 (7500 grade) hold only the last burst of
a request that may end with auto-precharge, in both RTLs, with the mark and
its cost as Auto-precharge above states. The change costs a term in the
stale condition of the bank candidates and the ``at_last`` bit in the
scan's mark.

Both layouts were built afresh with the flows of 1.2 and 3.1
(``runs/r25_releases_1v3_3v2_ap_hold.rst``):

=====================================  ==================  ==================
figure                                 1.3 (6400)          3.2 (7500)
=====================================  ==================  ==================
sign-off                               SIGNOFF PASS, 28    SIGNOFF PASS, 29
setup at SS                            +76.5 ps            +79.2 ps
hold at FF / SS                        +10.8 / +27.8 ps    +9.2 / +15.8 ps
starting utilization                   52.63%              52.79% (52.37%
                                                           without spares)
cells synthesized / placed             51,896 / 63,035     50,938 / 62,611
logic and clock power, peak            10.203 mW           9.699 mW (goal
                                                           9.990)
SLVT share, final netlist              10.59%              13.20%
cones beyond a one-gate insertion      no spares           5 (at most 13)
=====================================  ==================  ==================

Open items
----------

The closure work settled three items of the previous sign-off. The static
IR drop at 1.25 times peak power passes in both cases after the SRAM straps
(1.89% on VDD in case a, against 3.18% before). The intake fix of commit
253da70 clears the idle-precharge case, and the idle run passes. The ECO
stage now repairs hold on the routed database, where it inserted 900
buffers. What stays open:

* Two mutants of the queue survive in the sign-off run of r11, as in the
  mutant run of ``runs/r09_review_findings.rst``. The first holds the
  ``valid & ~done`` term of the promotion (``promote_pending``,
  ``msch_cmd_queue.sv`` line 419) at 0. The urgency run now catches it in
  a share of its passes (Urgent entries), and the mutant run of
  ``runs/r14_promotion_mutant.rst`` caught 30 of 30. The second drops the
  clear of ``miss_valid`` (``inval_miss``, line 754). We list it as an
  equivalent mutant. The kept register belongs to a stale bank with no valid hit
  register, the miss of a stale bank is not granted, and offers skip a stale
  bank. The candidate rescan model proves this at its own size of two banks
  and three entries (*Macrame-MSCH protocol models*, Kept miss register).
  The equivalence check of the mutant's netlist against the RTL ended
  without an answer, so at 48 entries and 32 banks the case is not proven.
* The stale-bank wait at 48 entries and 32 banks is 35 cycles with no event
  in the bank and 6,597 cycles in the worst case (Stale-bank wait). Only the
  event-free bound is checked in the runs.
* Every figure that touches the SRAMs (timing through them, power and IR
  drop) rests on their typical-only model and is an estimate.
* Sign-off reads +9.5 ps of hold at FF on 1.0, +10.1 ps on 1.1 and +9.0 ps
  on 2.1, against the 10 ps that the ECO stage aims at in the layout tool's
  timing. The target itself (0 ps) is met.
* Release 1.1's functional patch is found by random simulation of the two
  netlists, which is evidence only. The equivalence check of the patched
  netlist against the patched RTL, and the sign-off's ``equiv`` and ``rtl``
  checks of the ECO's layout, prove it (``runs/r15_eco_release_1v1.rst``).
* No parent design has read the views yet.
* CI aims at 20 minutes. It took 59 minutes in two lanes
  (``runs/r10_ci_time.rst``). With the release 1.1 bench in a third lane it
  took 57 minutes on commit fb83fb8 (``runs/r16_release_1v1.rst``). The
  coverage check converts the RTL twice, one after the other and on one core
  each, and each conversion took 27 to 33 minutes there, mostly in the
  select's ``HIGHEST KEY`` loops. On the present machine CI with 27 steps
  took 28 minutes, of which the two conversions took 13 and 15 minutes
  (``runs/r21_release_2v1_hold_and_rebuild.rst``).
* Release 2.0's grant loop was not changed. At the baseline its slack
  exceeded the bucket's, and after the swaps its paths sit within 7 ps of
  the worst (Release 2.0, Results).
* Release 2.0's proof covers the default parameters only, and the bench is
  release 1.1's, locked for the release. Survivor 95 stays in the grade's
  mutant run, as in releases 1.0 and 1.1.
* Release 2.1's reach report lists 13 endpoints of the queue's rescan whose
  slack (60.7 to 81.3 ps) is below the cheapest one-gate insertion from the
  spares around them. A fix there needs a new base. An SLVT region for them
  would leave less than 0.01 points of the utilization band.
* Release 2.1's spares leave 0.03 points of the floorplan rules' band.
* The reach report knows a region only by its registers, because the flat
  netlist's gates carry no unit name.
* Release 2.2's use of the OR2 of cluster l16 leaves 1,720 cells up to
  33.8 um from an unused OR2 and 2,006 cells up to 34.8 um from a complete
  cluster, around the configuration registers. No other OR2 lay within
  reach of the clear bits, so a next fix there takes a longer wire.
* The digests of the tape-out base were matched by rebuilds on this machine
  with the same tool versions, one of them from a clean clone. Release 2.2
  starts only from such a rebuild.
* Release 3.0's whole top, flat with ``scan_en`` held at 0, gave no answer
  in the equivalence checker's wall budget. Every module is proven, and the
  lockstep run compares every output.
* Release 3.0's survivor 110 (``b_preab`` taken out of the write's
  closed-bank test) is equivalent only on the states that a reset reaches:
  a PREab is granted only in the recovery after a core reset, when every
  bank of the open table is closed. No proof was run, and the lockstep run
  did not catch it in 40 seeds.
* Release 3.0's steps were judged on routed layouts, not at placement or
  after the tree, because the sign-off's power needs the final netlist and
  the layout reaches routing in 4 minutes.
* The repairs sized 89 of release 3.0's 424 clock gates up to ICGx8DC, and
  the gates draw 0.376 mW against 0.169 mW in 2.2. The power recovery
  gained only 0.037 mW.
* The idle window of both releases has a REFpb every 85 cycles, above the
  steady rate of one every 97, so the idle figures are on the high side.
