Releases 1.3 and 3.2: auto-precharge hold on the last burst only
================================================================

This record covers the test of the auto-precharge hold's cost, the two forms
of the RTL change that were laid out, the bench changes that the new timing
brought to light, the layouts and whole sign-off runs of releases 1.3 (6400
grade) and 3.2 (7500 grade), and the better tests for two surviving mutants.

Test first
----------

Releases 1.2 and 3.1 marked a bank's head request as a whole when it could
end with auto-precharge, and the select held every burst of it until the
bank could take a PRE. A new case at the end of the ``protocol`` run sends a
lone 16-burst request with the precharge bit to a closed bank of an idle
channel at the reset values, then the same request without the bit (the
first one's auto-precharge has closed the bank again), for WR16 and RD16 on
both ranks. The last burst may come at most t - tCCD_L cycles later with the
bit, t being tWR (WR16) or tRTP (RD16), or tWCKIDLE + 1 + tWCKSYNC where the
hold outlasts tWCKIDLE and WCK has to start again (that statement of the
bound is right at the reset values only; ``r26_ap_cost_bound.rst`` has the
corrected bound and its sweep). On the RTL of commit c7549df, seed 1:

::

   6400  last WR16 628 cycles after acceptance with the bit, 84 without: 544 later (at most 35)
   6400  last RD16 163 with, 84 without: 79 later (at most 4)
   7500  last WR16 754 with, 87 without: 667 later (at most 43)
   7500  last RD16 199 with, 87 without: 112 later (at most 6)

Every other run of the twelve passed on that RTL with the new bench.

RTL
---

===========================================  ====================================================
form                                         result
===========================================  ====================================================
mark updated per bank at each column grant   cost case at its bound in both grades; 3.2 netlist
(scan and link take ``at_last``; a grant     9,403.0 um2, starting utilization 53.04% with spares
sets the mark for the head's next burst; a   (FAIL, band 51 to 53%)
link behind the head clears it)
a grant after which the last burst, with     cost case at its bound (35 / 4 and 43 / 6); 3.2
auto-precharge possible, is next marks the   netlist 9,359.0 um2, starting utilization 52.79%
bank stale, and the quick rescan sets the    with spares (52.37% without), placement worst slack
mark (commit c3fd5aa)                        -3.8 ps on an ingress SRAM path; 1.3 52.63%
===========================================  ====================================================

Synthesis for area keeps the best of four seeds, which differ by 0.3 to
1.0%, more than either form's own logic. A leaner form of the first (the
mark set and cleared only) came to 9,427.3 um2. The second form was kept.
The 7500 grade's WR16 bound is set by the WCK restart: the hold of 46
cycles outlasts tWCKIDLE (38), WCK stops, the CAS comes 39 cycles after the
previous burst and the burst 8 cycles after it, 47 cycles after the previous
one.

A request to the same row that links behind a held last burst removes the
auto-precharge but not the hold; that burst then goes at the bank's PRE
readiness without auto-precharge.

Bench changes
-------------

Six seeds of all twelve runs in both grades with the mended RTL showed two
failures that were not faults of the RTL:

* ``idle``, 7500 grade, seed 2: "row hit port 3 ID 0x03c accepted at 9223
  has its first command after 81 cycles". A REFpb of the intake case's pair
  (tRFCpb 263 cycles at the grade's reset values) outlasted the case's
  200-cycle wait for its first read and sent the hit while that read still
  waited. The intake case now runs with refresh off (commit c235704); its
  check is unchanged.
* ``config``, 6400 grade, seed 2: "ACT of port 0 ID 0x3f6 to r0 b8 legal in
  a free slot 239 cycles after the bank closed", four cycles in a row. A
  REFpb of the bank's pair 15 cycles after its close made the ACT legal 239
  cycles after the close, and the ACT was on DFI 4 cycles after it turned
  legal. The model's stale-bank bound (36 cycles from the close) now also
  allows 4 cycles from the cycle the ACT turns legal by the bank's own
  timing.

After both, all twelve runs passed in both grades on seeds 1 to 6.
``make defect-cases`` gained the tenth case (the old mark put back), which
fails the cost case ("last WR16 burst 544 cycles later ... at most 35").
The first CI run of the tree failed the grant-bank defect case: its directed
test still failed, but on the PHY-update pause ("first RD16 after pause 1
(PHY update) went to the class-2 hit in bank 13") where the case expected the
CTRL.enable pause. The case now accepts either pause (commit c6828c5).

Sign-off of record
------------------

``make signoff SIGNOFF_FLAGS=--record`` on the build of commit 35f7de6's
inputs, the two runs side by side at four cores each, exit 0 in 3,128 s:

::

   SIGNOFF PASS macrame_msch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS macrame_msch_7500_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   mutants all pass 93.333 % (at least 85), 28 of 30 caught                         (1.3)
   mutants control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)   (1.3)
   mutants all pass 96.667 % (at least 85), 29 of 30 caught                         (3.2)
   mutants control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)   (3.2)
   coverage lines pass 100 % (at least 90), 1176 of 1176 covered                    (1.3)
   coverage branches pass 99.096 % (at least 90), 329 of 332 covered                (1.3)
   check_floorplan: starting utilization 52.63 %                                    (1.3)
   check_floorplan: starting utilization 52.79 % (52.37 % without the 76.0 um2 of spare cells)
   Cones that a one-gate insertion would not fit: 5 of 9509 endpoints (at most 13), pass
   base_digest: PASS, 3 files against g7500lp/base_3.2.csv
   POWER BREAKDOWN PASS

==========================  ================  ================
figure                      1.3               3.2
==========================  ================  ================
setup at SS                 +76.5 ps          +79.2 ps
hold at FF / SS             +10.8 / +27.8 ps  +9.2 / +15.8 ps
power_mw, peak              33.67             36.27
logic and clock, peak       10.20             9.70 (goal 9.99)
idle logic and clock        not run           6.67
IR, sign-off                1.45%             1.47%
starting utilization        52.63%            52.79%
SLVT, final netlist         10.59%            13.20%
cells synthesized / placed  51,896 / 63,035   50,938 / 62,611
==========================  ================  ================

Release 3.2's logic and clock power is 0.47 mW above 3.1's 9.228 mW, within
the goal: the clock tree buffers take 2.794 mW against 2.497, combinational
logic 2.597 against 2.489 (``make power-breakdown``). Its ECO stage ended at
+68.2 ps of setup in the layout tool (3.1: +75.8 ps), and the reach report
counts 5 cones beyond a one-gate insertion.

Surviving mutants
-----------------

The sign-off's draws on the new netlists left these survivors. 1.3: 3
(``head_full`` inverted in port 6's eligibility branch), 13 (bit 1 of a
level constant in the select's ``above_mask``), 93 (``stale_set[29]``
inverted for ``hit_aged``), 95 (the kept ``miss_valid`` clear of bank 16)
and 110 (``b_preab`` out of the write's closed-bank test). 3.2: 3, 94 (the
kept clear), 109 (``b_preab``) and 110 (bit 4 of the recovery's elapsed
count stuck at 1). Two got better tests (commit 05a8db1), each run on the
mutant put back by hand into a copy of the RTL:

* 3.2 mutant 110 shortens the recovery's wait to about 256 cycles, which
  the tRFCpb case (242 cycles) did not reach. With tRFCpb 480 the core-reset
  run fails: "PREab r0 while pair 0 is in tRFCpb (277 of 480 cycles)". The
  mended RTL's recovery PREab comes 531 to 535 cycles after the REFpb.
* Mutant 3 lets the head after a popped one be eligible without counting the
  popped head's cost. A new case of the configuration run regulates each
  port in turn at 1/256 bursts a cycle with a depth of 4 and sends five
  one-burst reads after the bucket has filled: the fifth ACT must come 200
  cycles or more after the first (the RTL gives 257). On the mutant: "port 6
  let a fifth head go 8 cycles after the first, beyond its full bucket of 4".

No better test was written for 13, 93, 94/95 and 109/110 (``b_preab``).

Release run and CI
------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit eebb177,
empty build folder and environment, exit 0 in 3,367 s. Its netlists and
DEFs equal those of the run of record, and its bench has the two better
tests:

::

   SIGNOFF PASS macrame_msch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mutants all 96.667 % (at least 85), 29 of 30 caught; control 85 %, 17 of 20   (1.3; survivors 13, 93, 95, 110)
   mutants all 100 % (at least 85), 30 of 30 caught; control 90 %, 18 of 20      (3.2; survivors 94, 109)
   base_digest: PASS, 3 files against g7500lp/base_3.2.csv
   POWER BREAKDOWN PASS

CI (``bash .ci/run``) on a clean clone of commit eebb177 with an empty
environment, beside the release run: 20 passed, 0 failed in 1,130 s.
On a clean clone of commit e55f812 (documents and records after eebb177),
alone on the machine: 20 passed, 0 failed in 1,213 s, 13 s over the 20-minute
aim.
