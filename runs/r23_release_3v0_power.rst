Release 3.0: the grade's second tape-out base with power recovered
==================================================================

This record covers the power breakdown of release 2.2, the four steps that
took logic and clock power from 11.754 mW to 9.494 mW, the whole sign-off
run of release 3.0, its own checks, the proof and lockstep run of its RTL
against 2.2, and the one-piece ``make signoff`` of all six releases on a
clean clone.

Breakdown of release 2.2
------------------------

``make power-breakdown`` on the whole sign-off run of release 2.2
(``build/signoff/g7500m``, peak workload, TT, 16,119 ns window) and on its
idle window (``signoff/macrame_msch_7500_idle.toml``, the start of the
refresh run, 322 to 1,590 ns):

::

   group                                                2.2    2.2-idle
   clock network, tree buffers and inverters          3.248       3.231
   clock gates                                        0.169       0.130
   register clock pins                                5.184       5.257
   register internal                                  0.597       0.098
   combinational                                      2.451       0.473
   logic and clock                                   11.754       9.303

   unit                2.2 gated  2.2 share  2.2 ungated mW
   u_bank_tracker       544/2090    26.0 %          1.729
   u_cmd_queue         2544/4582    55.5 %          2.313
   g_ingress           1104/1592    69.3 %          0.555
   all                 4868/9456    51.5 %          5.132

Register clock pins are the largest group, and 5.13 of their 5.18 mW are
the pins of the 4,588 flops that no gate stops. The 20 nets that switch the
most power are all nets of the ``clk`` tree, 18 of them leaves
(``clknet_leaf_7_clk`` 0.0156 mW, BUFx12f), and the idle window spends 79% of the peak's logic and clock
power, almost all of it in the tree and the register clock pins. The
ungated banks with the most power were the bank timers (``act_wait``,
``pre_wait``, ``col_wait``: 800 flops, 0.99 mW), the queue's predecessor,
burst-count and candidate registers (1,232 flops, 1.43 mW), the link
register (35 flops, 0.04 mW) and the ingress
buckets (160 flops, 0.18 mW). Apart from the timers, each of them loads in a
few percent of the cycles.

Steps
-----

Each step was judged on a routed layout with ``signoff run ... --only
power`` (5 minutes) on the same workload and window, because the layout
reaches routing in 4 minutes and the activity needs the final netlist.

==========================  ======================================  ========  ========
step                        change                                  logic     saved
                                                                    and
                                                                    clock
                                                                    mW        mW
==========================  ======================================  ========  ========
release 2.2                 whole sign-off run                      11.754
RTL, first round            193 gates: bank candidates (64),        10.130    1.624
                            bank timers (32, one a bank), entry
                            predecessor and burst count (96),
                            link register (1)
RTL, second round           each bank's three timers behind a       9.735     0.395
                            gate of their own (96 in place of
                            32), bucket gate of each port (8)
clock tree                  leaves aim at 60 ps of slew at SS       9.531     0.204
                            in place of 45 ps
power recovery              ECO stage gives setup slack beyond      9.494     0.037
                            90 ps to power
==========================  ======================================  ========  ========

The first round's single gate per bank stayed open in 60% of the window
(the flops behind it read a clock density of 0.599 in the sign-off's
activity), because one of the three timers was running most of the time.
With a gate per timer the duties are 0.521 (tRC), 0.192 (tRAS and the
write recovery) and 0.044 (tRCD). The ports of the peak workload are not
regulated, so each bucket sat at capacity and its gate never opened.

The tree with 60 ps leaves has more and smaller leaf buffers (576 BUFx4f
against 270, 744 clock buffers against 545), and the clock network fell
from 2.955 to 2.812 mW. The power recovery resized 3,866 cells (1,647 to a
smaller size, 1,937 to a slower threshold, 282 larger where its own repair
needed them); combinational power fell by 0.036 mW and SLVT leakage by 0.010
mW. Most cells were already RVT at the smallest drive that synthesis
offers, so there was little left.

Step breakdown (``build/power/breakdown_steps.txt``):

::

   group                                                2.2     3.0-rtl    3.0-tree  3.0-recovery
   clock network, tree buffers and inverters          3.248       2.955       2.812       2.813
   clock gates                                        0.169       0.392       0.376       0.376
   register clock pins                                5.184       2.942       2.931       2.935
   register internal                                  0.597       0.717       0.713       0.715
   combinational                                      2.451       2.604       2.588       2.552
   leakage SLVT (_SL)                                 0.087       0.108       0.093       0.083
   logic and clock                                   11.754       9.735       9.531       9.494

The 424 clock gates (159 of 2.2 and 265 new) cost 0.207 mW more than 2.2's,
and the repairs sized many of them up (89 are ICGx8DC). Combinational power
rose by 0.10 mW with the enable logic, and register internal power by 0.12
mW, since a gated flop's data pin now switches in the cycle that it loads.

Layout
------

The floorplan check on the final DEF reads a starting utilization of
52.21% without the 78.0 um2 of spares and 52.64% with them (release 2.0:
52.51%, band 51% to 53%). Synthesis gives 50,753 cells and 9,330.5 um2
against 51,609 cells and 9,371.8 um2 for the 2.2 RTL. The ECO stage of the
final layout:

::

   eco: before, setup 44.6 ps, hold 4.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 38 instances: 0 up, 0 up match, 0 down, 38 VT
   [INFO RSZ-0032] Inserted 57 hold buffers.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO RSZ-0051] Resized 3866 instances: 282 up, 0 up match, 1647 down, 1937 VT
   eco: power recovery down to 90 ps of setup slack, 629 spares kept
   eco: after, setup 61.1 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

The 72 hold buffers went to ends that missed the stage's 10 ps aim. A first
routing of the second RTL round broke scan chain 3 in the floorplan check,
because repair had made one chain inverter a clock inverter
(CKINVDCx20), which the check did not trace; the check now traces clock
inverters too, and all 16 chains pass.

Sign-off
--------

The whole run of ``signoff/macrame_msch_7500_lp.toml`` on the layout of
commit afd09b0's inputs, ``--record`` (which wrote the 3.0 rows of
``runs/signoff.csv``):

::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS macrame_msch_7500_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  ==============  ==============
figure                                      2.2             3.0
==========================================  ==============  ==============
``power_mw``                                38.283          36.021
``macro_power_mw``                          26.529          26.527
logic and clock (goal at most 9.990)        11.754          9.494
setup at SS (goal at least 20 ps)           +65.4 ps        +71.6 ps
hold at FF / SS                             +9.0 / +22.1    +9.3 / +11.6
                                            ps              ps
static IR drop at peak (sign-off)           1.49%           1.47%
clock skew / port skew / clock slew         24.6 / 14.6 /   26.4 / 16.5 /
                                            34.5 ps         40.2 ps
cells placed                                62,137          60,569
mutants caught, all / control               30/30, 19/20    29/30, 18/20
lines / branches                            99.65 / 97.60%  99.65 / 97.71%
==========================================  ==============  ==============

The bench's figures are unchanged (500 columns a thousand cycles, 9 cycles
to ACT). The least-used SRAM (ingress FIFO of port 2) draws 0.1718 mW by
its Liberty in the window, as in 2.2, so ``macro_mw`` stays 2.17 mW.

Mutants
~~~~~~~

The run's draw left three survivors. Survivor 94 (control) is the kept
``miss_valid`` clear of earlier releases (survivor 95 there). Survivor 29
(all) leaves level 57 of the select's key out of the levels above every
lower level; the lockstep run against 2.2 catches it at cycle 7,011 of seed
1 (``noc_disp_cpl_tag``), which ``make g7500lp-mutant-select`` checks in
CI. Survivor 110 (control) takes ``b_preab`` out of the write's closed-bank
test. A PREab is granted only in the recovery after a core reset, before
any ACT, when every bank of the queue's open table is already closed, so
the other branches give the same result. The lockstep run did not catch it
in 37 more seeds of 30,000 cycles, and no proof was run for it.

Own checks
----------

``make g7500lp-own-checks`` on the final layout passed, each check with its
bad case where it has one: SLVT 9.52%, the floorplan check, drop-in (10
macros, 855 pins and the die against 1.0), grid against the 1.0 floorplan
(0 missing, 0 added on either rail), four-state (13 control outputs known),
scan shift through all 16 chains (9,730 bits), views, clock report, the
base pin (``g7500lp/base_3.0.csv``) and the IR check:

::

   case a VDD: worst drop 14.98 mV, 2.14 % (limit 3.00 %), pass
   case a VSS: worst drop 12.08 mV, 1.73 % (limit 3.00 %), pass
   case b VDD: 58.7 mA through the package's 39.0 mohm drops 0.33 %, which leaves the block 2.67 %
   case b VDD: worst drop 13.80 mV, 1.97 % (limit 2.67 %), pass
   case b VSS: worst drop 11.97 mV, 1.71 % (limit 2.67 %), pass

The reach report serves every kind within 20 um and every SLVT region
within 10 um, and finds no cone beyond a one-gate insertion (2.1: 13); its
bad cases (spares over the configuration registers removed, and every
endpoint's slack lowered by 100 ps, which gives 809 cones against the bound
of 13) fail. Endpoint setup slack at SS (``make g7500lp-slack-histogram``):

::

         slack ps       2.2       3.0
         60 to 70        58        17
         70 to 80       112        46
         80 to 90       160        50
        90 to 100       263        65
       100 to 125       505       237
          >= 500       3378      2405
            worst      60.4      60.8
       10th worst      62.8      66.2
      100th worst      75.5      87.6

Proof and lockstep run
----------------------

``make g7500lp-rtl-equivalence`` proves every module of the 3.0 RTL equal to
the same module of the 2.2 RTL, with ``test_en`` held at 0 and registers
free (``msch_cmd_queue`` 63 s, ``msch_bank_tracker`` 39 s,
``msch_ingress`` 2 s, the ten unchanged modules in seconds), from any
power-up state. The flat top with ``scan_en`` held at 0 gave no answer in
its wall budget (1,191 s, ``macrame_msch (flat) UNPROVEN``): from power-up
the checker found no relation between the registers, and from reset it
used its 900 s. Trials with the checker's clock gates taken as enables,
best-effort crossings, a moved search, and registers chosen after reset at
walls of 1,800 and 3,600 s gave no answer either; the best left 3,071 of
4,203 registers unpaired, and paired some gated registers of the queue
wrongly. With one module at a time taken from 2.2, only the old
``msch_ingress`` proved flat (79 s); the old queue or bank tracker stayed
unproven. The whole-top proof stays open, and no trial showed a difference
at any port. ``make g7500lp-lockstep`` ran both RTLs for
about 15,000 cycles on each of three seeds with ``scan_en`` held at 0 and
``test_mode`` and both resets driven (seed 1: 7,331 requests, 7 core, 6
configuration and 12 joint resets, ``test_mode`` changed 72 times); every
output was equal in every cycle. The bad case leaves the ACT out of bank
5's column-timer gate: the proof reports only ``msch_bank_tracker`` not
equivalent (at ``rd_ready[5]``), and the lockstep run fails at cycle 2,874
of seed 1 on ``dp_issue_valid``.

Holding ``scan_en`` low matters. With ``test_en`` free, ``msch_cmd_queue``
is not equivalent at ``col_offset[0]``, because a burst count steps when
``test_en`` opens its gate, and without ``+scan_en_low`` the lockstep run
fails at cycle 107 on ``dfi_address``. With the changes to the prover and
the bench, release 2.0's proof jobs and lockstep lines against 1.1 are
unchanged for the modules and seeds compared.

Idle power
----------

The idle window of ``signoff/macrame_msch_7500_idle.toml`` (``make
idle-power-2.2`` and ``idle-power-3.0``) reads 10.592 mW for 2.2 and
7.848 mW for 3.0, of which logic and clock power is 9.303 and 6.559 mW.
In that window each rank gets a REFpb every 85 cycles, above the steady
rate of one every 97, so both figures are on the high side.

Release run of all six releases
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c9c70e6
with an empty build folder and an empty environment (``env -i`` with
``PATH``, ``HOME``, ``TMPDIR``, ``PDK_ROOT`` and ``FLOW_HOME``) ended with
exit 0 after 9,190 s. The six layouts took 23 minutes, one after the other.
The six whole sign-off runs then ran two at a time at four cores each, 3.0
and 2.2 first, and each was followed by its release's own checks:

::

   SIGNOFF PASS macrame_msch_7500_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch_7500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macrame_msch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   idle power 10.592 mW, SRAMs by Liberty 1.289 mW, logic and clock 9.303 mW, clock 3.372 mW, leakage 1.403 mW
   idle power 7.848 mW, SRAMs by Liberty 1.289 mW, logic and clock 6.559 mW, clock 3.085 mW, leakage 1.401 mW
   POWER BREAKDOWN PASS
   MAKE SIGNOFF EXIT 0 after 9190 s

The release bars held for all six, ``record`` comparing each run's figures
with ``runs/signoff.csv``. The breakdown on that clone gave the same groups
as on the working build, to the last digit shown. Three runs side by side
were not tried: two peaked at 29.4 GB of the machine's 47 GB.

The netlists, DEFs and GDS files of releases 1.0, 1.1, 2.0, 2.1 and 2.2 on
that clone are byte-identical to those of the clean-clone build of tag
``2.2`` (commit 3b339fd, whose build inputs are those of main before this
release), for example 2.1's DEF ``dfa84e0a``, which
``g7500/base_2.1.csv`` pins, and 2.2's DEF ``ebf42808``. The 3.0 files match
``g7500lp/base_3.0.csv`` (DEF ``f4333f56``, netlist ``88289bd7``, GDS
``9abe30a6``), so the 3.0 layout repeats exactly from the committed files.

CI
--

``bash .ci/run`` on a clean clone of commit fa2cff1 with an empty
environment, beside the sign-off runs of the release run above: 41 of 41
steps passed in 1,455 s. The bench group with coverage and mutants set the
time (1,329 s). The release 3.0 steps took 229 s (bench), 137 s (proof), 348
s (proof's bad case), 9, 2 and 4 s (lockstep run, its bad case, the
survivor's mutant), and in the power lane 349 s (layout at three threads),
296 s (power alone) and 150 s (the breakdown's bad case on that run).
