Protocol models
===============

Reordering and the DRAM protocol are the main job of the scheduler, so two
small Murphi models check them ahead of the command queue and select RTL. One
holds the DRAM commands against bank state, the other the select pipeline
cycle by cycle. Both are checked with Rumur 2025.02.02 (Debian package
``rumur``). ``make model`` generates each verifier, compiles it with
``gcc -O2 -mcx16``, and runs it with two threads and a limit of five minutes
in ``build/model/``. It is not part of CI.

In both models one rule firing is one ``clk`` edge. Requests, refresh
intervals, promotion and core reset are environment rules that fire between
edges at any time. Each model has switches, constants that are true in the
design. ``make model`` also builds each model with one switch turned off and
requires a counterexample from it. So every rule that the models rest on is
seen to matter, and every check is seen to fail on a bad design.

Bank protocol model
-------------------

``model/bank_protocol.m`` holds the DRAM's bank state next to the select's
queue entries. The tracker equals the DRAM state, because every timer counts
from the grant and every command takes the same two stages to DFI. A command
that the bank state does not expect fails an assertion:

=============================  =============================================
command                        expected state
=============================  =============================================
ACT                            bank idle (tRPpb and tRFCpb over), its pair
                               not held by a refresh at its limit
RD16 or WR16                   bank open on the entry's row, tRCD over, WCK
                               running, pair not held by a refresh at its
                               limit
RD16 or WR16 with ap           as above, and the bank then closes after
                               the recovery time and tRPpb
PRE                            bank open, tRAS and column recovery over
PREab                          every bank idle, precharging, or open with
                               tRAS and recovery over
REFpb                          both banks of the pair idle
CAS (WCK sync)                 WCK stopped
=============================  =============================================

The select side has the queue entries (bank, row, precharge bit, row-hit bit,
and a promotion bit that stands for urgent or aged), the refresh debt and
pair pointer, WCK state, the ACT-2 slot, the column spacing and the reset
recovery. The row-hit bits follow the plan: a registered broadcast of each ACT,
PRE, auto-precharge and PREab reaches the entries one edge late, and an entry
written at an edge takes its bit from the open-row table as it was before that
edge. The select follows these rules:

* a column goes only to the oldest entry of its row, and only while the
  entry's hit bit is set;
* a PRE for a miss waits while its bank has a queued hit, unless the miss is
  promoted or the bank's pair has a refresh at its limit;
* a last burst drops auto-precharge while another valid entry hits its row,
  and auto-precharge is broadcast as a PRE;
* a refresh at its limit heads the key, and no ACT or column goes to its
  pair while it is pending;
* CAS is granted while WCK is stopped and a column is waiting;
* with the queue empty, open banks are precharged;
* a core reset empties the queue and clears the tracker while the DRAM keeps
  its state, and after the recovery wait PREab closes the rank and the debt
  starts at the postponement limit.

Below the refresh at its limit, the model lets the select grant any ready
command. That covers every outcome of the urgency, age, class, row-hit and
direction order and of the round robin. The select never idles while a
command is ready.

The checks are the command assertions above, and:

* a set hit bit names the open row once its update has landed;
* each REFpb of a refresh at its limit is granted within 12 cycles;
* the debt never exceeds the postponement limit plus one;
* no request is queued while nothing can be granted and no timer runs;
* from every state the queue can drain (Rumur liveness).

======================  =========================================
size or timing          value
======================  =========================================
ranks                   1
banks                   3: banks 0 and 1 are one pair, bank 2 is
                        the other pair alone
rows                    2
queue entries           2
bursts per request      1
postponement limit      2
tRCD, also tRAS         2
tRPpb                   2
tWR, also tRTP          1
tRFCpb                  2
column spacing          2 (a column every second cycle)
tWCKSYNC                1
tWCKIDLE                2
reset recovery wait     2
======================  =========================================

The model leaves out the second rank, multi-burst requests, tRRD, tFAW, tRC,
the turnarounds, refresh pull-in and the PHY update. The testbench's protocol
checker covers those. Two things were cut to stay under five minutes. A third
queue entry ran past 24 million states in 175 s without finishing, and
separate read and write recovery times gave 18 million states whose liveness
check did not finish in 240 s. RD16 and WR16 therefore share one recovery
time here.

Select pipeline model
---------------------

``model/select_pipeline.m`` holds every table of the queue and select:

* queue entries: valid, bank, row, write, bursts left, same-row predecessor
  pointer, row-hit bit and position in queue order;
* per bank, one hit and one miss candidate register, picked a cycle ahead;
* the tracker per bank: open row, last command and cycles since it;
* the grant register, the payload register and the row-hit broadcast
  register;
* the port arbiter's winner, written into a free entry at the next edge.

For a column granted at edge t to entry E:

====  ==========================================================
edge  event
====  ==========================================================
t     grant from the candidate registers picked at edge t-1; if
      this is E's last burst, every pointer that names E clears
t+1   payload read of E from the grant register
t+2   E freed
t+3   earliest edge at which E is written again
====  ==========================================================

An ACT or PRE granted at edge t updates the hit bits of its bank at edge t+1.
The candidates picked at t+1 still see the old bits, and those picked at t+2
see the new ones. At every edge each bank's candidates are the oldest chain
head with its hit bit set and the oldest without, taken from the entries as
they were before the edge. Entries with no burst left are skipped. An entry
written for a bank whose candidate of its kind is empty goes straight into
that register. Any legal grant may be made at any edge, or none, so every
spacing at or above the least ones below is covered.

======================  =================================
size or timing          value
======================  =================================
queue entries           3
banks                   2
rows                    2
bursts per request      1 or 2
least tRCD              2
least tRAS              3
least tRPpb             2
least column spacing    2
least tRTP              2
======================  =================================

The checks are:

* ownership: a request is written only into a free entry that no pointer,
  candidate, grant or payload register names, and every grant and payload
  read names a valid entry with bursts left;
* data: a read never passes an older write of its row, and a write never
  passes an older access of its row;
* order: entries of one row are granted in queue order, and the bursts of a
  request in turn;
* protocol: a column goes to the open row, ACT to a closed bank and PRE to an
  open one;
* deadlock: with nothing in flight, a waiting entry always has a chain head
  to follow, and from every state the queue can drain.

Columns are folded into the row, so every burst of a row counts as the same
column. This makes the data check stricter than the specification, which
orders accesses by row anyway. The model leaves out refresh, WCK,
auto-precharge, the second rank, the priority key and the ACT-2 slot, which
the bank protocol model covers. Four queue entries ran past 8 million states
in 290 s without finishing, so the model has three.

Rules decided
-------------

The models needed these rules, which the plan leaves open or states loosely:

1. The predecessor search of an entry written at edge t skips every entry
   whose last burst was granted before t, and also the entry whose last
   burst is granted at t. Valid bits alone are not enough, because an entry
   stays valid for two edges after its last grant.
2. Only an entry without a predecessor bypasses into a candidate register.
   An entry with a predecessor waits for the regular pick.
3. An entry is freed at t+2 and is not written at that edge, because the
   entry for a write is chosen from the valid bits before the edge. Freeing
   it one edge earlier, at t+1 with the payload read, also passes (400,071
   states). Freeing it at its last grant fails (FREE_AFTER_READ below).
4. A request written at an edge takes its hit bit from the open-row table as
   it was before the edge. A broadcast registered at that edge reaches it at
   the next one, as it reaches every other valid entry.
5. The auto-precharge drop counts only entries that are valid before the
   grant's edge. A request written at that edge keeps the bank's
   auto-precharge, loses its hit bit one edge later and activates the row
   again.
6. The column spacing within one bank must be at least 2 cycles, which holds
   while tCCD_L is 2 or more. With 1, a candidate picked a cycle ahead grants
   a finished entry again. The other least spacings can be 1 without
   breaking ownership or order. A tRAS of 2 lets a stale miss candidate close
   the row that its own ACT just opened, which costs time only.
7. A pending refresh below its limit may close its pair with PRE once the
   pair has no queued request.
8. The PREab of reset recovery may reach a bank still precharging from an
   auto-precharge, because recovery waits out tWR but not tRPpb. The DRAM
   takes PRE to a precharging or idle bank as no operation, and the next ACT
   waits for the longer of tRPab and the bank's own tRPpb.

Results
-------

The run is ``make model``. Its logs are ``build/model/<model>.log`` and
``build/model/<model>--<switch>.log``. Times include the liveness check and
varied by a few seconds over three runs. The whole target, with the six
variants and compilation, took 91 s.

===================  =========  ===========  ======  ==========
model                states     rules fired  time    result
===================  =========  ===========  ======  ==========
bank_protocol        1,378,628  5,461,193    17 s    no error
select_pipeline        391,085  2,031,315    49 s    no error
===================  =========  ===========  ======  ==========

Every variant with a switch off ends in a counterexample. These runs use one
thread, so each trace is a shortest one:

===============  ================  =====================================  =====
model            switch off        failed check                           edges
===============  ================  =====================================  =====
bank_protocol    AP_BROADCAST      a hit bit names the open row           5
bank_protocol    REF_BLOCK         ACT to a pair whose refresh is at its  5
                                   limit
select_pipeline  PRED_SKIP_DONE    a waiting entry has a chain head       7
select_pipeline  PRED_SKIP_GRANT   a waiting entry has a chain head       7
select_pipeline  BYPASS_HEAD_ONLY  same-row entries out of queue order    4
select_pipeline  FREE_AFTER_READ   payload read of a free entry           6
===============  ================  =====================================  =====

With PRED_SKIP_DONE off and the deadlock invariant taken out, the same
model fails the ownership check instead: the waiting entry's predecessor is
freed and written again while the pointer still names it.

Bench cases
-----------

Each counterexample is a directed case of the testbench. Edges below count
queue writes. On an idle channel a request enters the queue five edges after
it is accepted, so the bench places requests by their acceptance cycle. In
every case all requests must complete, the protocol checker must pass and
the watchdog must not fire.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - outcome
   * - predecessor done
     - A (write, one burst) and B (read) to one rank, bank and row on an idle
       channel. A is written at edge 1, its ACT is granted at 2 and its last
       burst at 5. B enters the queue at edge 6 or 7, while A is still valid.
       Sweep B's acceptance from 0 to 10 cycles after A's.
     - B is issued after A and reads A's data. With the rule broken B hangs.
       Bench run ``ordering``.
   * - predecessor granted in the same cycle
     - As above, with B entering the queue at edge 5, the edge of A's last
       grant.
     - As above. Bench run ``ordering``.
   * - bypass behind a predecessor
     - A (write) to a closed bank, written at edge 1 and activated at 2. B
       (read, same row) enters the queue at edge 3, when the row is open but
       A's hit bit is not yet set.
     - B's RD16 comes after A's WR16. With the bypass open to B, B goes
       first. Bench run ``ordering``.
   * - early free
     - One request of one burst, its last burst granted at edge t, and a
       stream of requests that keeps the queue full.
     - No entry is rewritten before edge t+3, and every issue-bus transfer
       carries its own request's ID. Bench run ``ordering``.
   * - auto-precharge against a new entry
     - A (precharge bit set) to an open row. B to the same row enters the
       queue at the edge where A's last burst is granted.
     - A's burst carries auto-precharge, and B gets a new ACT after tWR (or
       tRTP) plus tRPpb. The checker accepts either value of
       ``dp_issue_ap`` on A, because only the entries valid at the grant
       count. Bench run ``protocol``.
   * - refresh at its limit
     - Row hits to one bank of a pair and a miss to the other bank of the
       same pair, with the refresh debt reaching the postponement limit.
     - Between the limit and that pair's REFpb, no ACT and no column goes to
       either bank of the pair. Bench run ``refresh``.
   * - recovery PREab
     - Core reset one cycle after a WR16 with auto-precharge is on DFI.
     - PREab is sent after tRAS, tWR and tRFCpb. The checker takes it for a
       bank still precharging, and the next ACT to that bank waits for
       tRPab and for tWR plus tRPpb from the write. Bench run
       ``core_reset``.
