Runs
====

One row per run that decided something. Times are of 2026-12-20, and of 2026-12-21, 2026-12-22 or 2026-12-23 where a row says so. Slack is
the worst setup slack at SS and the worst hold slack at FF, in ps. Area is the
standard-cell area without the 2,341 um2 of the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - 05:36 grant loop
     - select and tracker alone
     - synthesis
     - -122, then 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,091
     - r01_grant_loop.rst
   * - 05:45 first count
     - whole RTL, depth 64
     - synthesis
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 7,536
     - r02_first_count.rst
   * - 06:04 first placement
     - 05:45 netlist, depth 64
     - placement
     - +63.1
     - 0
     - n/a
     - n/a
     - n/a
     - not recorded
     - r03_first_placement.rst
   * - 06:52 first sign-off
     - 06:46 netlist, depth 64
     - GDS, whole sign-off (FAIL)
     - +52
     - 0
     - +6.8
     - 0
     - 0
     - 9,366
     - r04_first_signoff.rst
   * - 08:14 second sign-off
     - commit ce2aa65, depth 48
     - GDS, whole sign-off (PASS)
     - +72.3
     - 0
     - +7.7
     - 0
     - 0
     - 8,491
     - r04_first_signoff.rst
   * - 09:22 third sign-off
     - commit 9cf51d6, depth 48, heavier workload
     - GDS, whole sign-off (PASS); own IR at 1.25x fails
     - +55.9
     - 0
     - +8.4
     - 0
     - 0
     - 8,561
     - r05_pullin_and_signoff.rst
   * - 11:22 hand-off views
     - commit 01394d8, netlist of the RTL freeze
     - GDS and views, views check PASS (no sign-off run)
     - +48.1 (layout report)
     - 0
     - +8.3 (layout report)
     - 1 spot at global route
     - 0
     - 8,643 (layout report)
     - r06_handoff_views.rst
   * - 11:38 grid trials
     - old grid, denser V6 cuts, macro-grid M5, M5 straps between pins
     - placement, IR trial and global route; macro-grid M5 dropped (108 pins
       moved, 9% drop)
     - +64.0 old, +65.2 chosen (placement)
     - 0
     - n/a
     - 1 track on M4 (chosen), 0 (old)
     - n/a
     - 8,128
     - r07_sram_straps.rst
   * - 11:47 SRAM straps
     - commit 2af6275, grid frozen
     - GDS and views; own IR at 1.25x 1.90% (trial estimate)
     - +41.6 (flow timing)
     - 0
     - +6.3
     - 0
     - 0
     - 8,613
     - r07_sram_straps.rst
   * - 11:22 scan enable and clock trunk
     - frozen netlist, layout flow of commit c0c7eb3
     - GDS, sign-off timing group (PASS)
     - +69.2
     - 0
     - +4.9
     - 0
     - 0
     - 8,683
     - r08_scan_enable_and_clock_trunk.rst
   * - 12:00 review findings
     - RTL of 28d2230 and new bench cases, mutants with the intake fix
     - testbench, mutants, coverage, models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09_review_findings.rst
   * - 11:53 CI in two lanes
     - commit 0bfdc50, clean clone
     - placement (CI), 11 of 11 steps pass in 3,565 s (4,515 s serial)
     - +64.0
     - 0
     - n/a
     - n/a
     - n/a
     - 8,128
     - r10_ci_time.rst
   * - 13:12 closure sign-off
     - commit 345e24a, frozen grid, intake fix
     - GDS, whole sign-off PASS, own checks pass
     - +38.2
     - 0
     - +9.5
     - 0
     - 0
     - 8,590
     - r11_closure_signoff.rst
   * - 13:58 clean rebuild
     - clean clone of b9fb767, empty build folder
     - GDS, whole sign-off (routing check stopped for memory, passes alone),
       own checks pass
     - +38.2
     - 0
     - +9.5
     - 0
     - 0
     - 8,590
     - r12_clean_rebuild_and_release.rst
   * - 13:58 CI
     - clean clone of b9fb767, empty environment
     - 11 of 11 steps pass in 4,287 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r12_clean_rebuild_and_release.rst
   * - 15:19 release 1.0
     - clean clone of b9fb767, build of the 13:58 run
     - whole sign-off with the release bars, SIGNOFF PASS (29 passed)
     - +38.2
     - 0
     - +9.5
     - 0
     - 0
     - 8,590
     - r12_clean_rebuild_and_release.rst
   * - 18:10 issue bus and clock report
     - final layouts of r06 and r11, nothing rebuilt
     - timing sessions and the clock report, CLOCK PASS (27 figures), bad
       case fails as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r13_issue_bus_and_clock_report.rst
   * - 18:51 promotion mutant
     - commit b9dd292, 1.0 RTL
     - testbench and mutants, 30 of 30 and 19 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r14_promotion_mutant.rst
   * - 20:13 release 1.1 ECO sign-off
     - commit 9cf6ffb, ECO on the routed 1.0 database
     - whole sign-off run with ``--record``, SIGNOFF PASS (29 passed), own
       checks pass
     - +38.2
     - 0
     - +10.1
     - 0
     - 0
     - 8,598
     - r15_eco_release_1v1.rst
   * - 21:27 bench time
     - commit 7bac2a6, 1.0 RTL and release 1.1 patches
     - testbench and mutants of both releases, 30 of 30 and 19 of 20 caught,
       bench 17.0 s (1.0) and 14.7 s (1.1) of processor time, from 31.5 s
       and 40.0 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r17_bench_time.rst
   * - 20:31 clean rebuild and release 1.1
     - fresh clones of 9cf6ffb, moved to 9ba46b6 (tag 1.1) before the
       1.1 runs
     - ``make signoff`` of both releases with every own check, SIGNOFF PASS
       (29 and 30 passed); release run of 1.1, SIGNOFF PASS (30 passed); CI
       13 of 13 on 9cf6ffb and on fb83fb8
     - +38.2
     - 0
     - +10.1
     - 0
     - 0
     - 8,598
     - r16_release_1v1.rst
   * - 12-21 00:33 release 2.0 baseline
     - commit 221f075, release 1.1's RTL at 1.0666 ns on the 1.0 floorplan
     - sign-off timing group, 8 of 8 checks pass (layout tool: +37.5 ps
       after routing)
     - +42.7
     - 0
     - +0.7
     - 0
     - 0
     - 8,692
     - r18_g7500_baseline.rst
   * - 12-21 00:47 release 2.0, bucket compares
     - grade RTL with the bucket compares changed
     - routed, layout tool's timing
     - +37.4
     - 0
     - +11.5
     - 0
     - 0
     - 8,810
     - r19_g7500_closure.rst
   * - 12-21 00:53 release 2.0 trials
     - trials ``ingress3``, ``rescan``, ``derate115``
     - placement, layout tool's timing
     - -22.7, +2.9, +20.3
     - -71.2, 0, 0
     - n/a
     - n/a
     - n/a
     - 8,229 to 8,262
     - r19_g7500_closure.rst
   * - 12-21 00:59 release 2.0 RTL
     - commit 2f6125d
     - routed, layout tool's timing
     - +33.3
     - 0
     - +11.9
     - 0
     - 0
     - 8,782
     - r19_g7500_closure.rst
   * - 12-21 01:15 release 2.0 with threshold swaps
     - commit fcdb02e, 68 cells swapped in the ECO stage
     - GDS and views, layout tool's timing
     - +59.6
     - 0
     - +11.9
     - 0
     - 0
     - 8,782
     - r19_g7500_closure.rst
   * - 12-21 01:10 shared scripts, 1.0 and 1.1 rebuilt
     - clean clones of 221f075 and fcdb02e, empty build folder
     - every 1.0 and 1.1 netlist and DEF byte-identical to the build from
       before the grade's changes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_g7500_closure.rst
   * - 12-21 02:13 release 2.0 sign-off
     - commit 780bafb
     - whole sign-off, SIGNOFF PASS (29 passed), every own check passes
     - +68.7
     - 0
     - +11.4
     - 0
     - 0
     - 8,700
     - r19_g7500_closure.rst
   * - 12-21 01:13 release 1.0 sign-off again
     - clean clone at fcdb02e
     - whole sign-off, SIGNOFF PASS (29 passed, ``record`` compared)
     - +38.2
     - 0
     - +9.5
     - 0
     - 0
     - 8,590
     - r19_g7500_closure.rst
   * - 12-21 02:30 release 1.1 sign-off again
     - clean clone at fcdb02e
     - whole sign-off, SIGNOFF PASS (30 passed, ``record`` compared), own
       checks of both releases pass at 780bafb
     - +38.2
     - 0
     - +10.1
     - 0
     - 0
     - 8,598
     - r19_g7500_closure.rst
   * - 12-21 06:20 release 2.1 spare lattice trials
     - spare plans of the moment, pitch 17 to 19 um, anchor offsets 0 to
       35 um
     - floorplan, spares only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spares 62.4 to 88.5
     - r20_g7500s_spares.rst
   * - 12-21 06:32 release 2.1 first placements
     - pitch 17.5 um, then one INV a cluster and SLVT within 9 um
     - placement, layout tool's timing; 86.5 then 79.5 um2 of spares
     - +27.8, +25.2
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_g7500s_spares.rst
   * - 12-21 06:45 release 2.1 first route
     - the second placement routed
     - final layout; reach fails (complete cluster 20.17 um, select SLVT
       12.6 um)
     - +56.8
     - 0
     - +11.1
     - 0
     - 0
     - n/a
     - r20_g7500s_spares.rst
   * - 12-21 06:52 release 2.1 kept plan at placement
     - complete-cluster samples, SLVT after legalization, cfg_clk flops
       beside strays
     - placement; reach PASS, 82.84 um2 of spares, 52.97%
     - +16.4
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_g7500s_spares.rst
   * - 12-21 08:10 release 2.1 sign-off
     - first 2.1 layout, DEF digest f886ae61 (superseded by r21)
     - whole sign-off, SIGNOFF PASS (29 passed, ``--record``), every own
       check and the reach report pass
     - +64.7
     - 0
     - +10.6
     - 0
     - 0
     - 8,795
     - r20_g7500s_spares.rst
   * - 12-21 11:44 releases 1.0 to 2.1 rebuilt
     - clean clones of b6f2044 and f0d130d, empty build folders
     - 1.0, 1.1 and 2.0 netlists and DEFs byte-identical, GDS equal with
       header dates zeroed; the first 2.1 layout matches its digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 11:45 CI
     - clean clone of f0d130d, empty environment
     - 27 of 27 steps passed in 1,703 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 11:46 release 2.1 hold repair to the missing ends
     - ``eco_hold_padding`` 0 in the spare plan; trial of slack and
       electrical
     - final layout; 77 hold buffers in place of 958
     - +65.4
     - 0
     - +9.0
     - 0
     - 0
     - n/a
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 12:27 release 2.1 sign-off
     - layout of 7fc701a's inputs (pinned by 2e5edfe)
     - whole sign-off, SIGNOFF PASS (29 passed, ``--record``), every own
       check and the reach report pass, digests pinned
     - +65.4
     - 0
     - +9.0
     - 0
     - 0
     - 8,728
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 12:59 CI
     - clean clone of 2e5edfe, empty environment, beside ``make signoff``
     - 27 of 27 steps passed in 1,824 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 14:30 ``make signoff`` of the four releases
     - clean clone of 2e5edfe, empty build folder and environment,
       ``SIGNOFF_FLAGS=--release``
     - all four built, whole sign-off runs two at a time: SIGNOFF PASS for
       1.0 (29), 1.1, 2.0 and 2.1 (30 each, ``record`` compared); every own
       check passes; 7,253 s
     - +65.4 (2.1)
     - 0
     - +9.0 (2.1)
     - 0
     - 0
     - 8,728 (2.1)
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 15:05 CI
     - clean clone of e15ab22, empty environment
     - 27 of 27 steps passed in 1,705 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2v1_hold_and_rebuild.rst
   * - 12-21 16:13 release 2.2 metal stage
     - routed 2.1 database (digests of ``g7500/base_2.1.csv``), plan of
       45 extras and one lattice OR2
     - final layout; 0 cells added, removed, moved or resized, 112 nets
       rerouted, scratch routing 0 violations
     - +60.4 (layout tool)
     - 0
     - +10.1 (layout tool)
     - 0
     - 0
     - 8,728
     - r22_release_2v2_metal.rst
   * - 12-21 16:36 release 2.2 sign-off
     - layout built from commit 0a9e63f
     - whole sign-off, SIGNOFF PASS (29 passed, ``--record``), ``[frozen]``
       with ``base_layers`` and V4 to M9; every own check, mask report and
       reach report pass
     - +65.4
     - 0
     - +9.0
     - 0
     - 0
     - 8,728
     - r22_release_2v2_metal.rst
   * - 12-21 17:54 CI
     - clean clone of eaf0b45, empty environment, beside ``make signoff``
     - 32 of 32 steps passed in 1,708 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2v2_metal.rst
   * - 12-21 20:19 ``make signoff`` of the five releases
     - clean clone of 3b339fd, empty build folder and environment,
       ``SIGNOFF_FLAGS=--release``
     - all five built, whole sign-off runs two at a time: SIGNOFF PASS for
       1.0 (29), 1.1, 2.0, 2.1 and 2.2 (30 each, ``record`` compared);
       every own check passes; 1.0 to 2.1 byte-identical to tag 2.1's
       build; 10,145 s
     - +65.4 (2.2)
     - 0
     - +9.0 (2.2)
     - 0
     - 0
     - 8,728 (2.2)
     - r22_release_2v2_metal.rst
   * - 12-21 20:51 CI
     - clean clone of 8f47187, empty environment, alone on the machine
     - 32 of 32 steps passed in 1,438 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2v2_metal.rst
   * - 12-21 21:58 release 3.0, first RTL round
     - 2.2 RTL with 193 clock gates, 2.1 spare plan without TIMING extras
     - whole sign-off: every check passes but the power goal (logic and
       clock 10.130 mW against 9.990) and the record
     - +66.9
     - 0
     - +8.9
     - 0
     - 0
     - 8,618
     - r23_release_3v0_power.rst
   * - 12-21 22:10 release 3.0, second RTL round
     - a gate per bank timer (96 for 32), a gate per port bucket
     - routed; sign-off power alone: 9.735 mW; a clock inverter in scan
       chain 3 failed the floorplan check until the check traced it
     - +46.7 (layout tool)
     - 0
     - +10.1 (layout tool)
     - 0
     - 0
     - n/a
     - r23_release_3v0_power.rst
   * - 12-21 22:15 release 3.0, clock tree
     - leaves aim at 60 ps of slew at SS
     - routed; sign-off power alone: 9.531 mW
     - +59.2 (layout tool)
     - 0
     - +10.0 (layout tool)
     - 0
     - 0
     - n/a
     - r23_release_3v0_power.rst
   * - 12-21 22:21 release 3.0, power recovery
     - ECO stage gives setup slack beyond 90 ps to power, spares held
     - routed; sign-off power alone: 9.494 mW; 3,866 cells resized, 72
       hold buffers
     - +61.1 (layout tool)
     - 0
     - +10.0 (layout tool)
     - 0
     - 0
     - n/a
     - r23_release_3v0_power.rst
   * - 12-21 22:52 release 3.0 sign-off
     - layout of commit afd09b0's inputs
     - whole sign-off, SIGNOFF PASS (29 passed, ``--record``), goals met
       (9.494 mW, +71.6 ps); every own check, reach report with the cone
       bound, proof by module and lockstep run pass
     - +71.6
     - 0
     - +9.3
     - 0
     - 0
     - 8,633
     - r23_release_3v0_power.rst
   * - 12-22 00:12 CI
     - clean clone of fa2cff1, empty environment, beside ``make signoff``
     - 41 of 41 steps passed in 1,455 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r23_release_3v0_power.rst
   * - 12-22 01:35 ``make signoff`` of the six releases
     - clean clone of c9c70e6, empty build folder and environment,
       ``SIGNOFF_FLAGS=--release``
     - all six built, whole sign-off runs two at a time: SIGNOFF PASS for
       1.0 (29), 1.1, 2.0, 2.1, 2.2 and 3.0 (30 each, ``record``
       compared); every own check and the power checks pass; 1.0 to 2.2
       byte-identical to tag 2.2's build, 3.0 to its base digests; 9,190 s
     - +71.6 (3.0)
     - 0
     - +9.3 (3.0)
     - 0
     - 0
     - 8,633 (3.0)
     - r23_release_3v0_power.rst
   * - 12-23 01:11 first layouts of 1.2 and 3.1
     - second-step RTL (531fd65)
     - GDS, floorplan check
     - +71.1 / +42.5 (layout tool)
     - 0
     - +10.1 / +4.4
     - 0
     - n/a
     - 11,659 / 11,682 (layout tool)
     - r24_releases_1v2_3v1_mends.rst
   * - 12-23 02:27 whole sign-off of 1.2 and 3.1
     - third-step RTL, 3.1 built for area (c65ce3b)
     - 3.1 SIGNOFF PASS (29); 1.2 FAIL on the configuration-reset run's
       video case; 3.1 reach 34 cones
     - +72.7 / +66.4
     - 0
     - +10.8 / +1.0
     - 0
     - 0
     - 8,746 / 8,786
     - r24_releases_1v2_3v1_mends.rst
   * - 12-23 02:48 3.1 ECO stage to 90 ps with sizing
     - b535599
     - GDS, reach report 6 cones (pass)
     - +75.8 (layout tool)
     - 0
     - +10.1
     - 0
     - n/a
     - n/a
     - r24_releases_1v2_3v1_mends.rst
   * - 12-23 03:43 ``make signoff --record`` of 1.2 and 3.1
     - build of b535599's inputs
     - SIGNOFF PASS 1.2 (28) and 3.1 (29), every own check and the power
       checks
     - +72.7 / +89.1
     - 0
     - +10.8 / +2.3
     - 0
     - 0
     - 8,746 / 8,793
     - r24_releases_1v2_3v1_mends.rst
   * - 12-23 04:48 ``make signoff --release`` of 1.2 and 3.1
     - clean clone of e4a82b3, empty build folder and environment
     - SIGNOFF PASS 1.2 (29) and 3.1 (30, ``record`` compared); every own
       check and the power checks; 3.1 matches its base digests; 3,863 s
     - +72.7 / +89.1
     - 0
     - +10.8 / +2.3
     - 0
     - 0
     - 8,746 / 8,793
     - r24_releases_1v2_3v1_mends.rst
   * - 12-23 07:28 3.2 placement, mark updated per bank
     - per-bank form of the auto-precharge mark
     - placement, floorplan check FAIL (53.04% with spares)
     - -22.8 (placement)
     - -99.6
     - n/a
     - n/a
     - n/a
     - 9,403.0 (synthesis)
     - r25_releases_1v3_3v2_ap_hold.rst
   * - 12-23 07:37 3.2 placement, quick rescan for the mark
     - rescan form (c3fd5aa)
     - placement, floorplan check pass (52.79% with spares)
     - -3.8 (placement)
     - -3.8
     - n/a
     - n/a
     - n/a
     - 9,359.0 (synthesis)
     - r25_releases_1v3_3v2_ap_hold.rst
   * - 12-23 08:39 ``make signoff --record`` of 1.3 and 3.2
     - build of 35f7de6's inputs
     - SIGNOFF PASS 1.3 (28) and 3.2 (29), every own check and the power
       checks; 3,128 s
     - +76.5 / +79.2
     - 0
     - +10.8 / +9.2
     - 0
     - 0
     - 8,793 / 8,849
     - r25_releases_1v3_3v2_ap_hold.rst
   * - 12-23 09:48 ``make signoff --release`` of 1.3 and 3.2
     - clean clone of eebb177, empty build folder and environment
     - SIGNOFF PASS 1.3 (29) and 3.2 (30, ``record`` compared); every own
       check and the power checks; 3.2 matches its base digests; 3,367 s
     - +76.5 / +79.2
     - 0
     - +10.8 / +9.2
     - 0
     - 0
     - 8,793 / 8,849
     - r25_releases_1v3_3v2_ap_hold.rst
   * - 12-23 14:52 auto-precharge cost sweep, both grades
     - RTL of eebb177, bench of af8f3e3 and of c399928 with a sweep task
     - simulation: 214 cases per grade; old bound exceeded in 98, corrected
       bound met in all (exactly in the 172 with tWCKIDLE above tCCD_L)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r26_ap_cost_bound.rst
   * - 12-23 15:05 CI (``.ci/run``)
     - clean clone of c399928, empty environment, alone on the machine
     - 20 passed, 0 failed in 1,232 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r26_ap_cost_bound.rst
