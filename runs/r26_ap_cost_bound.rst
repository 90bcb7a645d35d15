Auto-precharge cost bound: sweep of the timing settings
=======================================================

This record covers a sweep of the auto-precharge hold's cost over timing
settings away from the reset values, on the RTL of releases 1.3 and 3.2
(commit eebb177's RTL, unchanged on main), and the correction of the bound
that *Macrame-MSCH interface*, Auto-precharge, states. No RTL, constraint or
layout changed, so no layout or sign-off run was made.

The bound before the correction
-------------------------------

Run record r25 and the interface stated the cost as t - tCCD_L, t being tWR
(WR16) or tRTP (RD16), or tWCKIDLE + 1 + tWCKSYNC - tCCD_L where that is
larger and t exceeds tWCKIDLE. The bench's cost case (``protocol`` run)
computed the same bound and applied it at the reset values only, where it
gives 35 and 4 cycles (6400 grade) and 43 and 6 (7500 grade).

That statement is wrong in three places, each seen in the sweep below:

* WCK stops tWCKIDLE cycles after the last column command, so a hold of
  exactly tWCKIDLE cycles also needs a new CAS;
* the grant after which the last burst is next marks its bank stale, and the
  rescan sets the mark 4 cycles after that grant, so the last burst goes at
  least 4 cycles after the one before it;
* one command goes out per cycle, so a tWCKSYNC of 0 puts the column one
  cycle after its CAS.

Sweep
-----

A task added to a copy of the bench (not committed; it uses the cost case
``ap_cost_case`` of ``tb/msch_tb_fixes.svh`` as it stands) powers the channel
up with CTRL 0x5 (refresh off), then for each setting writes tCCD_S = tCCD_L,
tWR = tRTP = t, tWCKIDLE and tWCKSYNC over the reset values, and runs the
cost case for WR16 and RD16 on rank 0, bank 5. The settings, 107 per grade,
each for WR16 and RD16 (214 cases):

* tCCD_L 2, tWCKIDLE 2 to 4, tWCKSYNC 0 to 2, t 0 to 6;
* tCCD_L 4, tWCKIDLE 20, tWCKSYNC 5 and 0, t 17 to 23;
* tCCD_L 2 to 4, tWCKIDLE 32, tWCKSYNC 6, t 0 to 9.

Simulator runs of the test, seed 1: the 6400 design at a 1.25 ns period and
the 7500 design (its bench patched by ``make g7500lp-source``) at 1.0666 ns.
The bench's DRAM model found no protocol error in any case.

Results, the same in both grades:

* The last burst comes H cycles after the one before it, H being the larger
  of t and 4, or tWCKIDLE + 1 + tWCKSYNC (tWCKSYNC 0 counting as 1) where
  that is larger and H is tWCKIDLE or more. Without the bit the bursts go
  tCCD_L apart.
* Where tWCKIDLE is at most tCCD_L (42 cases), WCK stops between the bursts
  without the bit too, the bursts do not go tCCD_L apart, and the cost is
  below the bound.
* The old bound was exceeded in 98 of the 214 cases (the bench failed with
  98 errors on the old cost case). Examples (6400 grade, WR16):

::

   t 20  tCCD_L 4  tWCKIDLE 20  tWCKSYNC 5   cost 22   old bound 16
   t  2  tCCD_L 2  tWCKIDLE 32  tWCKSYNC 6   cost  2   old bound  0
   t 20  tCCD_L 4  tWCKIDLE 20  tWCKSYNC 0   cost 18   old bound 16
   t  0  tCCD_L 2  tWCKIDLE  3  tWCKSYNC 0   cost  3   old bound  0

* A bound that adds the WCK restart where t (not H) is tWCKIDLE or more, and
  takes tWCKSYNC 0 as 0, is exceeded in 54 of the 214 cases (tWCKIDLE 3 or 4
  with t below it, and tWCKSYNC 0). The interface therefore states the
  condition on H and counts a tWCKSYNC of 0 as 1.
* With the bench's cost case computing the corrected bound (commit c399928)
  the sweep ends in BENCH PASS in both grades: the cost meets the bound
  exactly in all 172 cases where tWCKIDLE is above tCCD_L.

Checks after the correction
---------------------------

On commit c399928:

* ``protocol`` run, seed 1, both grades: BENCH PASS, with the figures of r25
  (6400: WR16 35 cycles, RD16 4, both at the bound, both ranks; 7500: 43 and
  6).

::

   auto-precharge cost: 16 WR16 bursts r0 b5, ACT 9 and 9 cycles after acceptance, last burst 119 cycles with the bit and 84 without, 35 later (at most 35)
   auto-precharge cost: 16 RD16 bursts r0 b6, ACT 9 and 9 cycles after acceptance, last burst 88 cycles with the bit and 84 without, 4 later (at most 4)
   auto-precharge cost: 16 WR16 bursts r0 b5, ACT 9 and 9 cycles after acceptance, last burst 130 cycles with the bit and 87 without, 43 later (at most 43)
   auto-precharge cost: 16 RD16 bursts r0 b6, ACT 9 and 9 cycles after acceptance, last burst 93 cycles with the bit and 87 without, 6 later (at most 6)

* ``make defect-ap-every-burst`` (build folder of the case removed first):
  fails as it must, first error
  ``auto-precharge cost: last WR16 burst 544 cycles later with the precharge
  bit than without, at most 35``.

* CI (``.ci/run``) on a clean clone of c399928 with an empty environment,
  alone on the machine: ``20 passed, 0 failed in 1232 s``.
