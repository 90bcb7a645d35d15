Bench time: the model's cycle and idle tails
============================================

The release 1.1 bench took 40.0 s of processor time in ``signoff run
signoff/macrame_msch_eco.toml --only bench`` (``rtl_simulation_s``) at a
load average of about 8, and 38.5 s at a load of 3. The sign-off command
wants all runs under 40 s together, because gate-level simulation and the
mutants repeat them. The 1.0 bench took 31.5 s (r14).

Cause
-----

Rerun alone from the sign-off build, every run costs about the same per
cycle whatever its traffic, near 150 us, so the time follows the cycles. A
profile of the workload run put two thirds of it in a single coroutine, the
reference model's sampling block, and half of all its time in the queue
accessors of the C++ library that this block calls. The block waited 0.1 ns
after the falling edge of ``clk`` itself, so Verilator built it as a
coroutine and inlined every model function into it (49,000 lines of C++).
The sign-off command compiles a coroutine longer than 200,000 characters
without optimisation, to keep its build short. With only that file rebuilt
at ``-O1`` in a copy of the sign-off build, the workload run went from
4.95 s to 1.94 s and the urgency run from 6.4 s to 3.2 s.

Most of the cycles that checked nothing new were waits:

* In protocol, each of the 8 tRTP/tWR cases and the 64 tRAS cases waits for
  an idle channel. With refresh on, the idle channel pulled in a REFpb each
  time and the wait sat out its tRFCpb, about 290 of the 400 cycles of a
  tRAS case.
* In core_reset, each of the eight resets of the ACT-pair sweep was followed
  by the 36 REFpb of recovery (the debt at the postponement limit and the
  pull-in) before the channel was idle again, about 1,300 cycles each.
* In config, the last drain of the case with all eight regulators let the
  FIFO backlog leave at the regulated rates, the lowest 4/256 bursts a cycle,
  for about 4,300 cycles.
* In rowhit, the streams held about 4,400 cycles of hits beyond the
  4,000-cycle window.

Fix
---

* The model samples on an event (commit 5f4e383). One short process waits
  for the sample point and triggers ``sample_point``, and the AXI4-Lite snoop
  and the cycle block both run on it without waiting. The run logs of the
  sign-off build are the same as before, apart from one count of the
  urgent_ports run (116 to 117 requests left unsettled), which depends on the
  order of the two blocks within the step. The project's simulator gives
  the same logs for all twelve runs.
* Idle tails (commit 7bac2a6). Refresh is off in the two protocol sweeps and
  in the core_reset ACT-pair sweep, the regulators go off before the last
  drain of config, and rowhit sends 24 requests a port in place of 32. With
  16 the rowhit figure drops to 475 and the run fails, with 18 it passes.

No check, window or sweep case was removed. The urgency run is unchanged,
because any change ahead of its closed-bank case moves the sweep and with it
the catch of the promotion mutant. With the new model that case still fails
4, 5, 5, 7, 6 and 2 passes in seeds 1 to 6 with the mutant, as in r14.

Results
-------

The sign-off runs were ``--only bench,mutants`` on commit 7bac2a6, into
``build/signoff/mutants10b`` (1.0) and ``build/signoff/eco_mutants`` (1.1).
The load average was 20 to 38 during both::

  PASS  mutants      2 of 2 items passed, 436 s
  PASS  bench        16 of 16 items passed, 660 s
  all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

============================  =============  =============
figure                        before         after
============================  =============  =============
rtl_simulation_s, 1.0         31.5 (r14)     17.0
rtl_simulation_s, 1.1         40.0           14.7
mutants caught, 1.0           30/30, 19/20   30/30, 19/20
mutants caught, 1.1           not run here   30/30, 19/20
mutants check, 1.0            376 s          420 s
mutants check, 1.1            not run here   436 s
============================  =============  =============

The processor time of a run moves by up to a second with the load, so the
runs of the two 1.1 builds were also timed one after the other, three times
each, at a load of about 21. The table gives the medians, in seconds, and
the cycles of seed 1.

==============  ==========  ==========  ======  ======
run             cycles      cycles      before  after
                before      after
==============  ==========  ==========  ======  ======
workload        19,126      19,126      3.23    1.11
rowhit          8,948       6,726       1.20    0.59
idle            8,870       8,870       0.88    0.64
core_reset      24,014      13,516      2.17    0.92
cfg_reset       11,954      11,954      1.53    0.93
init_phyupd     5,794       5,794       0.57    0.37
urgency         41,368      41,368      5.22    2.06
ordering        31,446      31,446      3.74    2.12
protocol        39,204      22,678      4.17    1.56
refresh         28,036      28,036      2.71    1.94
config          32,412      29,234      5.10    2.02
urgent_ports    7,194       7,194       0.97    0.52
all twelve      258,366     225,942     31.5    14.8
==============  ==========  ==========  ======  ======

The event alone gave 17.5 s in this timing, and the cut cycles the rest.
``make sim`` and ``make eco-sim`` pass every run in seeds 1 to 3, and ``make
mutant-cases`` passes its three cases.

What was not checked
--------------------

* Coverage and the gate-level runs were not rerun. They use the same bench
  and model.
* The mutants check itself did not get faster, since building the mutated
  bench takes most of it.
* The bench's own process (the tests, 54,000 lines of C++) is still compiled
  without optimisation. It costs little per cycle.
* The urgency run keeps its drains of queued GPU hits, about 1,800 cycles
  after each of seven cases and 5,800 after the tied-bank case.
* The traffic phase of the urgent_ports run judged no urgent ACT slot in
  either build (``urgent ACT slots judged 0 times``).
