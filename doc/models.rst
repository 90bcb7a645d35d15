Protocol models
===============

Reordering and the DRAM protocol are the main job of the scheduler, so three
small Murphi models check them. One holds the DRAM commands against bank
state, one the select pipeline cycle by cycle, and one the queue's upkeep of
the bank candidates. All three are checked with Rumur 2025.02.02 (Debian package
``rumur``). ``make model`` generates each verifier, compiles it with
``gcc -O2 -mcx16``, and runs it with two threads and a limit of five minutes
in ``build/model/``. It is not part of CI.

In every model one rule firing is one ``clk`` edge. Requests, refresh
intervals, promotion and core reset are environment rules that fire between
edges at any time. Each model has switches, constants that are true in the
design. ``make model`` also builds each model with one switch turned off and
requires a counterexample from it. A variant that needs a size constant
changed as well names it in front of the switch, and each named constant is
inverted. So every rule that the models rest on is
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

Candidate rescan model
----------------------

``model/candidate_rescan.m`` follows the queue's own upkeep of the bank
candidates cycle by cycle, with the queue's tables, stalls and bypasses as
they stand in ``msch_cmd_queue``. Each bank keeps one hit and one miss
candidate register and a stale bit.

A grant of ACT, PRE or a burst with auto-precharge invalidates both
registers of its bank. Its rescan request is raised a cycle late, with the
broadcast, so that the search sees the new hit bits. A plain last burst
invalidates only the hit register and asks for a search at once.

A single rescan engine starts one bank per cycle. Requests that have waited
a cycle are served round robin, from the bank after the one scanned last.
When none of them is above that bank, the lowest requested bank goes first,
new requests included. With no request a sweep steps through the banks. The
search takes two stages. The first filters the entries of the bank into the
``found_*`` registers, and the second picks the chain head and the best miss
and loads the registers. A result is dropped, and its bank requested again,
when the bank takes a grant or a broadcast in either stage, or a write or a
link in the first. It is also dropped when its bank takes a new entry's
offer in the same cycle. An accepted result clears the stale bit unless the
bank is requested again in that cycle.

A request is written in one cycle and linked in the next:

====  ==============================================================
edge  event
====  ==============================================================
t     written; a request to a closed bank is offered to the miss
      register
t+1   linked: same-row predecessor and hit bit, taken with the
      broadcast of this cycle; a request to an open bank is offered,
      as a hit when it has no predecessor and as a miss otherwise
t+2   first scan stage that sees the entry as linked
====  ==============================================================

An offer compares against the register only. An offer that meets a stale
bank, or a bank invalidated in the same cycle, is not taken and asks for a
search instead. The select grants a hit from the hit register while the
miss does not outrank the hit chain in urgency. It grants a miss only while
the bank is not stale, and only when there is no hit candidate or the miss
outranks it.

The model holds the queue entries (valid, done, predecessor pointer, tail,
hit bit, bursts issued), the link register, the found registers, the
candidate registers, the stale and request bits, the round-robin mask
(``rescan_above``), the scan and sweep pointers, the grant register, the
broadcast register (which also stands for the late invalidation), the
queue's open-row table, the arbiter's winner, and the DRAM bank state. The
select may grant any legal command from the candidate registers, or none. A
bank takes a command at most every second cycle, and the cycle after an ACT
grants nothing. The precharge bit of a request is read only with its last
burst, so the model chooses it there. One precharge for a refresh at its
limit may go to any open bank with entries queued, and idle precharges go to
open banks of an empty queue.

The checks are:

* ownership: a grant names a valid entry of its bank with bursts left, a
  column names an entry whose predecessor has no burst left, and an entry is
  written only when no pointer, candidate, scan result or grant register
  names it;
* order: entries of one row are granted in queue order, and the bursts of a
  request in turn;
* no stale grant: a column goes to the open row of its entry, and a PRE from
  a miss candidate never closes its own row;
* a PRE for a miss that is not urgent waits while its bank holds a queued
  hit, where an entry counts as queued from its link;
* no lost candidate: a stale bank always has a search requested or under
  way, and a settled bank holds a hit candidate whenever it has a hit chain
  head, and a miss candidate whenever it has a miss;
* no stale candidate: in a settled bank each candidate names a valid,
  unfinished entry of the bank with the right hit bit, and a hit candidate
  has no predecessor;
* bounded wait, turned on by ``STALE_BOUND``: a stale bank takes a scan
  result within ``STALE_LIMIT`` cycles.

A bank is settled when it is not stale and no invalidating grant, broadcast
or link is in flight for it.

======================  =================================
size or timing          value
======================  =================================
queue entries           3
banks                   2
rows                    2
bursts per request      1
least command spacing   2 cycles within a bank
urgent or aged entries  not in the main run
======================  =================================

The urgent and aged bits are one bit here, and the class is left out, so
the key is urgency alone. PREab is not modelled, so its broadcast, which
clears the hit bits of a rank without invalidating the candidates, is not
checked here. Urgent entries with their promotion, and a third bank, are
left out to keep the run short.

The main run has one burst per request, so every column is the last burst
of its entry. This leaves out:

* a column that leaves its entry in the queue, with the hit candidate kept
  and the bank not stale;
* the order of the bursts of one request (the check "bursts of a request
  out of order" cannot fail);
* a link whose same-row predecessor has had a column but still has a burst
  left;
* the grant after which an entry's last burst, with auto-precharge possible,
  is next, which in the RTL (releases 1.3 and 3.2) invalidates the hit
  register and asks for a search at once, as a plain last burst does. The
  model does not have it, at one or two bursts per request.

With two bursts per request the model did not finish in 300 s on two
threads (13.2 million states explored, no error). With the bank order of
rescan requests (``FIXED_ORDER``) it passed with two bursts, 13,029,836
states in 245 s. These cases are therefore checked with the bank order
only, and the round robin changes nothing but the bank scanned next.

An entry to the open row written at edge t reaches the hit register at
t+1, so a PRE for another row can be chosen at t+1 and the entry needs a new
ACT. The interface therefore counts a request as queued for the miss-wait
rule from the second cycle after its write, and the check does the same.
With the entry counted from its write, the model fails in 11 edges. This
costs a PRE and an ACT, and no data or protocol rule is broken.

Several terms of the queue protect nothing in this model (see Results).
The second stage's broadcast term (SCAN_DROP_BROADCAST) repeats the first
stage's grant term, because a broadcast always follows its grant by one
cycle. Its grant term (SCAN_DROP_GRANT) only changes which request follows,
because an invalidation in the same cycle wins over the result anyway. A
write offer never meets a link offer to the same bank (OFFER_ONE_PER_BANK),
because the link was written while the bank was open and the write sees it
closed, which takes a close grant that makes the bank stale. The collision
with a link offer (COLLIDE_LINK) repeats the first stage's write term. A
link offer that is not taken needs no request of its own
(REQUEST_MISSED_LINK), because the write and the link spoil every scan that
could miss the entry. The collision with a write offer (COLLIDE_WRITE), the
stale block on offers (OFFER_SKIP_STALE) and the single offer of an entry
(OFFER_ONCE) keep only the key order of the miss register, which the checks
do not cover, and urgent entries are not in these runs.

Bounded wait
~~~~~~~~~~~~

A scan is dropped by every grant, broadcast, write or link of its bank, so
a stale bank can wait through several scans for a result. We count the
cycles each bank stays stale (``STALE_BOUND``), and the count restarts
whenever the bank takes a scan result. The check fails when the count
passes ``STALE_LIMIT``.

With the rescan requests in bank order alone (``FIXED_ORDER``), a lower bank
whose scans keep being dropped takes the engine every cycle and holds a
higher bank off. No limit we tried passed in that form. With the round
robin, a request that has waited a cycle above the bank scanned last goes
ahead of new requests from lower banks.
All runs below have one burst per request:

===========  =====  =======  =========  ======  ===============
order        limit  threads  states     time    result
===========  =====  =======  =========  ======  ===============
round robin  8      1        105,741    3 s     fails, 11 edges
round robin  12     1        2,015,209  59 s    fails, 15 edges
round robin  13     1        4,803,423  197 s   fails, 21 edges
round robin  14     1        5,030,599  212 s   fails, 22 edges
round robin  15     1        5,121,144  214 s   no error
round robin  16     1        5,121,144  188 s   no error
bank order   15     1        3,339,083  119 s   fails, 18 edges
bank order   16     1        3,831,619  139 s   fails, 19 edges
===========  =====  =======  =========  ======  ===============

The longest wait in the model is therefore 15 cycles. Limits 15 and 16 give
the same state count, because no count goes past 15. ``make model`` checks
the limit of 15 with the round robin, and the same check with
``FIXED_ORDER`` as a variant that must fail.

In the shortest trace at limit 14, bank 1 is stale from edge 8, after the
only burst of its first request, to edge 22. Its scans are dropped by its
own traffic:

* the writes of three more bank 1 requests (edges 10, 17 and 20) and the
  link of the last one (edge 21);
* a refresh precharge to bank 1 at edge 13, which drops the result in the
  second stage, and its broadcast at edge 14.

Bank 0 takes every second scan in between. After bank 1, the top bank, is
scanned, no request waits above it, so a new bank 0 request goes first by
bank order, and bank 1 follows in the next cycle. A stale bank takes no
traffic command, so every further write to it takes a free entry, and these
writes stop once the queue is full.

The bound in the queue RTL grows with the queue depth and the bank count.
Each write to the waiting bank can drop a scan with its write and one with
its link, and after each drop up to 31 other waiting banks can come first in
the round robin. The 15 cycles of the model do not carry over to 48 entries
and 32 banks. The full-size bound is derived from the RTL in
*Macrame-MSCH specification* (Stale-bank wait).

Kept miss register
~~~~~~~~~~~~~~~~~~

The variant ``MISS_CLEAR`` drops the clear of a bank's miss register on
ACT, PRE and auto-precharge, as one surviving mutant of the queue does. A
ghost bit marks a miss register that outlived its clear, and is reset when a
scan result or an offer writes the register. Two checks run in every
variant:

* the invariant "a miss register kept past its clear is never read" holds
  that such a bank is stale and has no valid hit register, so the hit
  legality, which reads the miss register, is false anyway;
* the select asserts that it never grants a kept miss register.

Offers compare against the miss register only in a bank that is not stale.

==============================================  =========  ======  =================
run                                             states     time    result
==============================================  =========  ======  =================
candidate_rescan                                1,801,158  79 s    no error
candidate_rescan--MISS_CLEAR                    2,306,556  158 s   no error
candidate_rescan--MISS_CLEAR--MISS_WAITS_STALE  n/a        30 s    fails: kept miss
                                                                   granted
==============================================  =========  ======  =================

So at the model's size the kept register changes no grant and no offer.
This is a proof at two banks, three entries and one burst only.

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
8. The model's reset recovery waits 2 cycles, the longest of tRAS, tWR and
   tRFCpb at its size, so its PREab may reach a bank still precharging from
   an auto-precharge. The DRAM takes PRE to a precharging or idle bank as no
   operation, and the next ACT waits for the longer of tRPab and the bank's
   own tRPpb. The design waits 511 cycles after the release, which no timing
   rule exceeds at any register value, so its recovery PREab finds every
   bank idle, or open with its timing over, and the next ACT waits tRPab.

Results
-------

The run is ``make model``. Its logs are ``build/model/<model>.log`` and
``build/model/<model>--<switch>.log``. Times of the first two models include
the liveness check. The whole target took 443 s with compilation, on a
machine with other jobs running. Of this, the first two models and their six variants took 102 s, the two
candidate rescan runs 152 s, its twelve switch variants 63 s, and the
bounded wait with ``FIXED_ORDER`` 126 s.

=============================  =========  ===========  ====  ========
model                          states     rules fired  time  result
=============================  =========  ===========  ====  ========
bank_protocol                  1,378,628  5,461,193    21 s  no error
select_pipeline                391,085    2,031,315    53 s  no error
candidate_rescan               1,801,158  4,040,383    41 s  no error
candidate_rescan--STALE_BOUND  5,121,144  10,201,024   99 s  no error
=============================  =========  ===========  ====  ========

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

The candidate rescan variants, also on one thread:

====================  ====================================================  =====
switch off            failed check                                          edges
====================  ====================================================  =====
PRED_SKIP_DONE        two tails of one row                                  9
PRED_SKIP_GRANT       entry written while a pointer names it                10
BYPASS_HEAD_ONLY      a settled bank holds no stale candidate               7
BROADCAST_TO_NEW      stale miss candidate granted                          12
BROADCAST_TO_LINK     stale miss candidate granted                          11
INVAL_ON_LAST         a settled bank holds no stale candidate               8
MISS_WAITS_STALE      PRE while its bank has a queued hit                   9
SPOIL_ON_GRANT        a settled bank holds no stale candidate               9
SPOIL_ON_BROADCAST    a settled bank holds the candidates of its entries    5
SPOIL_ON_WRITE        a settled bank holds the candidates of its entries    2
SPOIL_ON_LINK         a settled bank holds no stale candidate               6
REQUEST_MISSED_WRITE  a settled bank holds the candidates of its entries    12
====================  ====================================================  =====

The bounded wait with ``FIXED_ORDER`` fails "a stale bank waits a bounded
time for a scan result" in 18 edges (3,339,083 states, 120 s).

The terms that protect nothing here are not in ``make model``. Each was run
once with its switch off, on one thread:

====================  =========  ================================
switch off            states     result
====================  =========  ================================
SCAN_DROP_BROADCAST   1,801,158  no error, same count as main run
COLLIDE_LINK          1,801,158  no error, same count as main run
OFFER_ONE_PER_BANK    1,801,158  no error, same count as main run
SCAN_DROP_GRANT       1,741,427  no error
COLLIDE_WRITE         1,749,737  no error
REQUEST_MISSED_LINK   1,786,057  no error
OFFER_ONCE            1,823,484  no error
OFFER_SKIP_STALE      2,266,465  no error
====================  =========  ================================

With two bursts per request and the bank order, COLLIDE_WRITE,
OFFER_ONE_PER_BANK and REQUEST_MISSED_LINK ran 300 s on one thread (7.5 to
8 million states) without a counterexample, but did not finish.

With PRED_SKIP_DONE off and the deadlock invariant taken out, the same
model fails the ownership check instead: the waiting entry's predecessor is
freed and written again while the pointer still names it.

Bench cases
-----------

Each counterexample is meant to become a directed case of the testbench.
Where the named run holds no directed sequence for it yet, the row says so.
Edges below count queue writes. On an idle channel a request enters the
queue five edges after it is accepted, so the bench places requests by their
acceptance cycle. In every case all requests must complete, the protocol
checker must pass and the watchdog must not fire.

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
     - PREab is sent no earlier than 511 cycles after the release, when the
       bank's precharge is over, and the next ACT to that bank waits tRPab
       after it. Bench run ``core_reset``.
   * - second entry behind a finishing head
     - A (one burst) is activated at edge 2 and its last burst granted at 6.
       B to the same row enters the queue at edge 7 and C at edge 8, while
       A is still valid.
     - C follows B only, and A, B and C are issued in that order. Not yet a
       directed case in the testbench.
   * - predecessor in the grant register
     - As above, with C written at edge 9 into A's freed entry.
     - B does not wait for C. Not yet a directed case in the testbench.
   * - hit bypass after the hit bit lands
     - A to a closed bank is activated at edge 2, and its hit bit is set at
       edge 4. B to the same row enters the queue at edge 5, before A's
       column.
     - A's column comes before B's. Bench run ``ordering``.
   * - new entry during the ACT broadcast
     - A is activated at edge 2. B to the same row enters the queue at
       edge 3, 4 or 5, so that its link, its write or the scan of its link
       cycle meets the ACT broadcast.
     - One ACT serves both, with no PRE between the two columns. Not yet a
       directed case in the testbench.
   * - last burst leaves the hit candidate
     - One request alone, activated at edge 2 with its only burst granted
       at edge 7, while a scan of its bank is in its first stage.
     - Exactly one column carries its ID. Not yet a directed case in the
       testbench.
   * - miss behind a rescanned hit
     - A (row r1) is activated at edge 2 and its last burst granted at 6. B
       (row r0) enters the queue at edge 6 and C (row r1) at edge 7.
     - C's column comes before the PRE for B, unless B outranks C in
       urgency and age (B urgent and C not, or B aged and C neither urgent
       nor aged).
       Not yet a directed case in the testbench.
   * - rescan during the ACT broadcast
     - A goes to a closed bank and is activated at edge 2. The first scan
       stage of its bank falls in the cycle of the ACT broadcast.
     - A's column follows tRCD after its ACT, with no PRE between and no
       wait for the sweep. Not yet a directed case in the testbench.
   * - write while the rescan lands
     - A (one burst, precharge bit set) is activated at edge 2 and its burst
       granted at edge 7 with auto-precharge. B to the same bank enters the
       queue at edge 11, the edge at which the rescan of the bank lands.
       Sweep B's acceptance over 10 cycles.
     - B's ACT follows the auto-precharge by tRPpb and the idle ACT latency,
       without waiting up to 32 cycles for the sweep. Not yet a directed
       case in the testbench.
