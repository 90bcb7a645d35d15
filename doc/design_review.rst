Macrame-MSCH design review
==========================

The plan was reviewed before any design work. The review worked concrete
cases through the plan and reported only faults that it could show.
Findings R1 to R16 came from that review, and a second review of the plan
added cases S1 to S5. Every case below held for the plan, and each fix is
now in *Macrame-MSCH specification* or in *Macrame-MSCH interface*. Later
changes to the architecture get the same review (see Changes after the plan
review).

The "covered by" column names the testbench run (``+test=NAME``) and the
case within it, or the flow run or check. Every testbench run passed in the
whole sign-off run of commit 345e24a (record
``runs/r11_closure_signoff.rst``), on the RTL of commit 253da70 and on the
synthesized and routed netlists. The models passed in a whole ``make model``
run before the candidate rescan model gained its kept-miss variant, and
since then only the three candidate rescan runs that the variant touches
were run again, and passed or failed as listed (see *Macrame-MSCH protocol
models*). Our own checks pass on the layout of that sign-off run. A case is marked "fixed, passes" when the named runs pass.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A RD16 read its payload a cycle after the grant and reached DFI on the
       same edge as a PRE granted a cycle later. Timers loaded at the grant
       ran a cycle short of tRTP and tWR.
     - serious
     - Every command takes two stages from grant to DFI, and timers count
       from the grant. An entry is freed a cycle after its last payload
       read.
     - protocol checker in every run; ``protocol`` (column then PRE at the
       minimum tRTP and tWR, which the run requires to be reached exactly)
     - fixed, passes
   * - R2
     - A row hit with the same port and ID issued about 30 cycles before an
       older miss, and its tag retired the wrong request.
     - serious
     - Tags leave in issue order, and an initiator keeps the IDs of its
       outstanding requests unique on its port.
     - scoreboard in every run; ``ordering`` (one port reuses an ID)
     - fixed, passes
   * - R3
     - With WCK stopped, the CAS in front of a RD16 landed in the slot of a
       PRE granted a cycle later.
     - serious
     - The CAS is granted in a slot of its own, and a column command waits
       tWCKSYNC after it.
     - protocol checker in every run; ``protocol`` (WCK stops after
       tWCKIDLE and restarts with a CAS)
     - fixed, passes
   * - R4
     - Refresh pull-in sent REFpb to two bank pairs on consecutive cycles,
       and an ACT broke tpbR2act.
     - serious
     - Per-rank tpbR2pbR and tpbR2act counters gate REFpb and ACT.
     - ``refresh`` (pull-in on an idle channel, then requests arriving one
       by one)
     - fixed, passes
   * - R5
     - A RD16 with auto-precharge closed its bank without clearing the
       row-hit bits, and a second hit to the row waited forever.
     - serious
     - Auto-precharge is broadcast as a PRE, and a last burst drops it while
       another valid entry hits the same row.
     - ``protocol`` (write with auto-precharge, then a read of the row at
       several spacings); bank protocol model (AP_BROADCAST variant fails)
     - fixed, passes
   * - R6
     - Under saturated row hits the PRE for a refresh at its limit never
       became legal.
     - serious
     - A refresh at its limit heads the key, bars ACT and column commands to
       its pair, and its PRE is exempt from the row-hit rule.
     - ``refresh`` (saturated row hits with a short tREFI, and row hits to
       bank 2 with misses to bank 10 while their pair's refresh reaches its
       limit); bank protocol model (REF_BLOCK variant fails)
     - fixed, passes
   * - R7
     - One same-row pointer could not keep three entries in order, and a
       pointer cleared from the valid bit could name a reused entry and
       deadlock.
     - serious
     - Chains of predecessor pointers, each cleared when its predecessor's
       last burst is granted. An urgent or aged entry promotes its chain's
       head.
     - ``ordering`` (three ports to one row in two rounds, and a full queue
       of one row from two ports, under the run's watchdog);
       ``urgency`` (chain-head promotion); select pipeline model
     - fixed, passes
   * - R8
     - A core reset alone during an ACT pair lost ACT-2, restarted with all
       banks closed and forgot the refresh debt.
     - serious
     - ACT-2 is still sent. After release the core waits out tRAS, tWR and
       tRFCpb, sends PREab to each rank and starts refresh at its limit.
     - ``core_reset`` (resets between ACT-1 and ACT-2, which the run
       requires to happen, during a REFpb and after writes);
       ``refresh`` (REFpb count after recovery)
     - fixed, passes
   * - R9
     - A configuration reset alone could stop refresh, or a default of
       refresh on sent REFpb before DRAM init.
     - serious
     - DRAM-control registers are reset only by both resets together. No
       command goes out before ``dfi_init_complete`` and the enable bit.
     - ``cfg_reset`` (in traffic with a short tREFI, registers and counters
       checked after it); ``init_phyupd`` (defaults after both resets, no
       command before init and enable)
     - fixed, passes
   * - R10
     - After a core reset alone the NoC's copy of the time base ran ahead,
       and urgency never fired.
     - serious
     - Requests carry a budget, the deadline stamp adds the time base, and
       the urgent bit is latched.
     - ``urgency`` (deadlines across a core reset alone, budgets at the top
       of the range)
     - fixed, passes
   * - R11
     - With bump columns alternating by rail, 75 um one-sided M8 runs took
       1.4% against a 0.6% share.
     - serious
     - Checkerboard bumps, 1.2% on M8 and M9 and 1.2% below, M8 filled close
       to its spacing limit.
     - bare-grid IR at the first floorplan (``runs/r03_first_placement.rst``,
       1.46% and 1.53%); sign-off IR on ``workload`` in r11 (1.44%);
       ``make ir-peak`` at 1.25 times power in r11 (1.89% on VDD with each
       SRAM at its Liberty power plus ``macro_mw``, 1.70% with each at
       2.0 mW)
     - fixed, passes (estimate). The miss of 3.18% on VDD is row E
   * - R12
     - The SRAM Liberty gives about 4.3 mW a macro on ungated clocks, 44 mW
       for ten against 20 mW planned.
     - serious
     - SRAM clocks are gated by their enables. No SRAM counts under 2.0 mW,
       and the IR figure is also given with each at exactly 2.0 mW.
     - sign-off power on ``workload`` in r11 (SRAMs 23.4 mW of 33.2 mW);
       ``make ir-peak`` (1.70% with each SRAM at 2.0 mW)
     - fixed, passes (estimate)
   * - R13
     - The per-entry grant loop came to 33 to 48 gate stages, 1,400 to
       1,950 ps at SS.
     - serious
     - Each bank's best hit and miss are held in candidate registers, and
       the loop picks among 64 candidates in about 23 stages.
     - synthesis of the select and tracker at SS
       (``runs/r01_grant_loop.rst``, -122 ps, then met); sign-off timing
       at SS in r11 (+38.2 ps, worst path outside the loop)
     - fixed, passes
   * - R14
     - A REFpb pulled in at a request's queue entry put its ACT-1 on DFI in
       cycle 13. As built, the idle run with seed 6 found pulled-in REFpb
       commands granted one and two cycles after an acceptance, because the
       registered idle state follows an acceptance two edges late. That
       request's ACT-1 was delayed by 228 cycles.
     - serious
     - Refresh pulls in only while no port holds a request and the queue is
       empty. The bound excludes a bank pair in tRFCpb. A flop fed from the
       port handshakes and ``ports_busy`` holds pull-ins off from the first
       cycle after the accepting edge, and owed refreshes are not held
       (commit 28d2230, ``runs/r05_pullin_and_signoff.rst``). The interface
       states the case left, a pull-in granted at the accepting edge itself
       and on DFI at most two cycles after the acceptance.
     - ``idle`` with refresh enabled, seeds 1 to 12 (worst 9 cycles); all
       eleven runs on seeds 1 to 8
     - fixed, passes
   * - R15
     - Row hits in one bank group give 250 columns per 1,000 cycles.
     - minor
     - The row-hit run spreads its hits over all four bank groups, and the
       single-group rate is stated.
     - ``rowhit`` (500 per 1,000 cycles, hits pending in two bank groups or
       more throughout)
     - fixed, passes
   * - R16
     - The unit estimates add up to more than 50,000 cells.
     - minor
     - None needed. The count at first synthesis sets ``QUEUE_DEPTH``.
     - first whole synthesis (``runs/r02_first_count.rst``, 55,019 cells at
       64 entries, depth set to 48); 50,797 cells in the sign-off run of
       r11
     - already handled
   * - S1
     - A new entry written in the cycle after its row's last burst was
       granted pointed at that entry and never issued.
     - serious
     - The predecessor search skips every entry whose last burst has been
       granted, in the same cycle too.
     - ``ordering`` (a write and a read of one row accepted 0 to 10 cycles
       apart, and same-row requests at every spacing); select pipeline and
       candidate rescan models (PRED_SKIP_DONE and PRED_SKIP_GRANT variants
       fail)
     - fixed, passes
   * - S2
     - An asynchronously asserted reset reached synchronous-reset flops at
       different edges and could corrupt a command on DFI.
     - serious
     - Each reset passes through two flops without asynchronous clear for
       assertion and release, and all logic takes their output.
     - sign-off crossings (10 reset crossings, raw pins reach only first
       stages); ``make xcheck``; ``core_reset``. The testbench changes
       resets on the falling edge only, so the late assertion itself is not
       simulated.
     - fixed, passes
   * - S3
     - Shift and the configuration paths relied on zero skew between the
       ``clk`` and ``cfg_clk`` ports. At 150 ps a mixed chain lost a bit.
     - serious
     - Each clock has its own chains. The port skew is limited to 30 ps and
       added to the uncertainty of paths between the clocks.
     - ``make scan-shift`` on placed, clock tree and routed netlists;
       ``scripts/check_floorplan.py`` (15 ``clk`` chains, 1 ``cfg_clk``
       chain); sign-off timing with 70 and 38 ps between the clocks
     - fixed, passes
   * - S4
     - A display request whose deadline passed in its FIFO entered the queue
       with a slack that read as about 82 us.
     - serious
     - Stamps count in units of four cycles, and a slack above 16383 sets the
       urgent bit at queue entry.
     - ``urgency`` (deadline passes while the request waits in its FIFO
       behind a full queue)
     - fixed, passes
   * - S5
     - A row left open on an idle channel put the next miss's ACT-1 on DFI at
       edge 24.
     - serious
     - Open banks are precharged once no port or queue entry holds a
       request, and the idle definition includes that.
     - ``idle`` (row changes in one bank after idle precharge, and every
       bank closed within 200 cycles of the last completion)
     - fixed, passes

Changes after the plan review
-----------------------------

The plan picked each bank's candidates from all entries in every cycle. As
built, the queue keeps candidate registers up to date with offers from new
entries and a single rescan engine that searches one bank a cycle
(*Macrame-MSCH specification*, Bank candidates). The candidate rescan model
was written for this change, and it found two cases:

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 28 10

   * - id
     - case
     - fix
     - covered by
     - status
   * - C1
     - With rescan requests served in bank order, a low bank whose scans
       keep being dropped by its own traffic takes the engine every cycle
       and holds a higher stale bank off without bound.
     - Requests that waited a cycle are served round robin from the bank
       after the one scanned last (commit f8801b6).
     - candidate rescan model, bounded-wait run (limit 15 passes; the
       bank-order variant fails in 18 edges)
     - fixed at the model's size; the bound at 48 entries and 32 banks is
       row C below
   * - C2
     - MR-1 of the model. A request to the open row written at edge t
       reaches the hit register at t+1, so a PRE for another row could be
       chosen at t+1 while the row had a queued hit. Counted from its write,
       the model fails in 11 edges.
     - The interface counts a request as queued for the miss-wait rule from
       the second cycle after it enters the queue. The cost is a PRE and an
       ACT, with no data or protocol rule broken.
     - candidate rescan model (the miss-wait check, and the
       MISS_WAITS_STALE variant fails in 9 edges). The reference model of
       commit ce2aa65 does not check the miss-wait rule.
     - rule settled, passes in the model

Findings on the built design
----------------------------

A later review of the RTL as frozen, and of the mutants that survived its
sign-off run, gave cases A to C, with figures from
``runs/r09_review_findings.rst``. The review of the layout before closure
gave cases D to G, each covered by the run that it names. The closed layout
is that of commit 345e24a, signed off in ``runs/r11_closure_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - A
     - A row hit accepted while its row waits for the idle PRE loses the row
       when the PRE is granted in the cycle after the accepting edge, or
       while the request sits in the port arbiter register. Its first
       command comes 19 or 24 cycles after acceptance in place of 10.
     - moderate
     - Count the arbiter's ``win_valid`` and the port handshake
       (``port_accept``) into the busy state that feeds idle precharge and
       the pull-in hold (commit 253da70).
     - ``idle`` (a row hit accepted 0 to 13 cycles before its row's idle
       PRE is due, and 4 cycles before from every port), which failed on
       the RTL of commit 28d2230 and passes in r11
     - fixed by 253da70, passes
   * - B
     - Two mutants of the queue survive. Holding the ``valid & ~done`` term
       of the promotion at 0 leaves a display request whose deadline passed
       in the queue unseen until its bank is scanned for another reason.
       Dropping the clear of ``miss_valid`` on ACT, PRE and auto-precharge
       changes only a register that no reader uses while the bank is stale.
     - minor
     - No RTL change. The specification bounds an urgent entry's grant at
       38 + P cycles after its deadline (Urgent entries), and the testbench
       checks it. The dropped clear is listed as an equivalent mutant, proven
       by the candidate rescan model at its own size only.
     - ACT-slot check in every run; ``urgency`` (a class-0 display request
       that enters an empty queue, judged at every ACT slot of its rank in
       twelve passes); candidate rescan model, variant MISS_CLEAR
     - promotion mutant caught in r14 (2 to 7 of twelve passes fail); the
       clear survives and is not proven at full size
   * - C
     - The stale-bank wait was bounded only at the candidate model's size
       (15 cycles at two banks and three entries).
     - minor
     - None needed. At 48 entries and 32 banks a stale bank waits at most
       35 cycles with no event in the bank, and 34 more for each write,
       link, promotion or PRE in it, 6,597 cycles in the worst case
       (specification, Stale-bank wait).
     - free-slot check in every run (ACT legal more than 36 cycles after
       the closing command, and legal for 4 cycles); no run shows a longer
       wait
     - bound stated, passes
   * - D
     - ``scan_en`` was never timed. Both sign-off modes held it by case
       analysis, and the layout false-pathed it, so its buffer tree and the
       test enables of the 158 clock gates had no delay or slew check.
     - moderate
     - ``scan_en`` is timed in ``shift`` as a core input with the 3.0 ns
       budget. The layout times both test controls with the same budget
       over eight ``clk`` cycles, and placement builds the enable's tree
       over its true loads.
     - sign-off timing of ``shift``
       (``runs/r08_scan_enable_and_clock_trunk.rst``; r11: setup
       +6,238.5 ps, hold +231.2 ps at SS and +99.3 ps at FF)
     - fixed, passes
   * - E
     - The static IR drop at 1.25 times peak power missed 3% on VDD (3.18%
       at the north-west ingress SRAM), because each SRAM's 18 M4 stripes
       of a rail were fed through one core M5 strap.
     - serious
     - M5 straps over every SRAM, two of each rail (one VSS strap on
       ``g_ingress[1]``), joined to every M4 stripe and core M6 strap of
       the rail. The grid is frozen with them
       at commit 9eeff0c.
     - own IR check in both cases (``runs/r07_sram_straps.rst``; r11: 1.89%
       in case a, 1.70% in case b); sign-off ``ir`` check (r11: 1.44% on
       VDD at the workload's power)
     - fixed, passes (estimate)
   * - F
     - The clock trees were the tree builder's output with options. Its own
       non-default rule covered 28 of the 200 trunk nets.
     - minor
     - Every trunk net is routed on ``clock_trunk``, which doubles the
       spacing of each layer, and the builder's rule is off.
     - ``runs/r08_scan_enable_and_clock_trunk.rst`` (``clk`` mean arrival
       221.9 and 138.6 ps at SS and FF before, 226.9 and 139.3 ps after;
       worst trunk slew 69.9 and 57.1 ps before, 62.3 and 47.3 ps after;
       skew over all registers 27 ps before, 26.4 ps after); sign-off
       clocks check in r11 (236.8 and 146.3 ps, 20.4 ps skew, 32.6 ps slew
       at TT)
     - fixed, passes
   * - G
     - CI took 28 minutes against its 20-minute aim.
     - minor
     - The bench group runs beside synthesis and placement, which are
       pinned to 4 threads.
     - ``runs/r10_ci_time.rst`` (59 minutes in two lanes, 75 serial). The
       coverage check converts the RTL twice, one after the other on one
       core each, in 27 to 33 minutes each, mostly for the select's
       ``HIGHEST KEY`` loops.
     - open: CI takes about an hour

Release 1.1 review
------------------

The plan of release 1.1 (URGENT_PORTS as a register, made as a functional
ECO on the routed 1.0 database) was reviewed before the change was made.
Each case below held for that plan. The RTL and testbench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, and the ECO's sign-off run
and own checks are recorded in ``runs/r15_eco_release_1v1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - New flops hung on another register's gated leaf (AGING's, say) get
       no edge on a write to 0x064. The write answers OKAY, reads back
       0x03, and video never becomes urgent. A gate of their own is a new
       clock-tree cell that the frozen clock-tree check fails unless it is
       listed.
     - serious
     - URGENT_PORTS follows the register pattern with its own clock gate,
       enabled by its write or both resets. The gate and the eight flops
       are listed under the frozen clock tree's exceptions.
     - ``urgent_ports`` (write and read-back) on the patched RTL, and on the
       resynthesized and routed ECO netlists in the sign-off command's gate
       simulation; ``frozen`` of the ECO's sign-off run (clock tree: nine
       listed changes); ``equiv`` against the resynthesized RTL
     - fixed, passes
   * - E2
     - Software writes 0x13, then the SoC resets the AXI fabric with
       ``cfg_rst_n`` alone. Every traffic register keeps its value, but the
       plan returned URGENT_PORTS to 0x03, so video entries lose urgency.
     - serious
     - URGENT_PORTS resets only when both resets are asserted, like AGING,
       and the interface lists it with the registers kept through a
       configuration reset.
     - ``cfg_reset`` of release 1.1 (0x13 programmed, value and video
       urgency checked after ``cfg_rst_n`` alone); ``make
       mutant-urgent-ports-cfg-reset`` fails it as expected
     - fixed, passes
   * - E3
     - The plan stated the write rule at the queue's write edge, which no
       port shows. A request accepted before the write and queued after it
       can get either bit, so a model that reads the register's current
       value fails correct RTL.
     - minor
     - The rule is stated at the ports (a request accepted after the
       write's B response gets the new bit, an earlier one either). The
       reference model records the bit of each request and judges only
       settled ones.
     - ``urgent_ports`` (video made urgent, display cleared, writes in
       saturated traffic); ``make mutant-urgent-ports``, which keeps the
       1.0 compare of ports 0 and 1, fails it as expected
     - fixed, passes

Release 2.0 review
------------------

The plan of release 2.0 (the LPDDR5X-7500 grade, release 1.1's function with
``clk`` at 937.5 MHz in the slot of release 1.0) was reviewed before the
first change. Each case below held for that plan. The baseline is recorded
in ``runs/r18_g7500_baseline.rst``, and the grade's closure, sign-off run
and own checks in ``runs/r19_g7500_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - SG1
     - The first plan held both SRAM accountings to 3% at 1.25 times power.
       Release 1.0 holds the case with SRAMs at 2.0 mW to 2.7% and leaves
       0.3% to the package. At the grade's current (about 62 mA a rail) the
       package's 39 mohm drops about 0.35%, so a block at 2.8% passes the
       plan and breaks 3% in total.
     - serious
     - The case with each SRAM at 2.34 mW is held to 3% less the package's
       share at the grade's current, which the IR script computes from the
       rail's current. The Liberty case stays at 3%. The grade's
       integration notes restate the share.
     - ``make g7500-ir-peak`` (case a, and case b with
       ``IR_PACKAGE_OHM=0.039``) on the grade's routed layout
     - fixed, passes
   * - SG2
     - A lockstep run on the bench's stimulus passes any difference that the
       stimulus never reaches, and leaves ``scan_en``, ``test_mode`` and
       ``scan_in`` at 0. Two wrong 1.1 patches agreed with the old netlist
       on every random pattern. The locked bench cannot be extended.
     - serious
     - The grade's RTL is proven equal to the patched 1.1 RTL by the
       equivalence checker module by module, registers paired where kept
       and free where added or moved, and unproven modules are listed. A
       lockstep simulation with the test inputs driven is the second check.
     - ``make g7500-rtl-equivalence`` and its bad case; ``make
       g7500-lockstep`` and its bad case (an output one cycle late), which
       CI runs
     - fixed, passes
   * - SG3
     - The plan named the 100,000-cell ceiling as the area limit. The
       drop-in core holds about 208 um2 of cell area before starting
       utilization leaves the floorplan rules' 53%, and closure by upsizing
       and buffering can use more.
     - serious
     - Threshold swaps come before upsizing, starting utilization is
       reported at every step, and a grade that cannot meet timing within
       53% is a listed miss with the band kept.
     - the floorplan rules on the grade's layout (``make
       g7500-check-floorplan``), starting utilization in r18 and r19
     - fixed, passes
   * - SG4
     - The plan called the issue bus's 644.6 ps clock-to-output a miss
       against 642.6 ps, but budgets count from the registers' mean clock
       arrival, and the 1.0 sign-off has +385.8 ps there. NoC ready is the
       tightest output. Step 2 proposed eligibility a cycle ahead and
       flopped outputs, which release 1.0 already has.
     - serious
     - Every interface's slack is read as sign-off computes it at the
       baseline, the issue registers stay in the command generator, and the
       RTL changes are new relative to 1.0.
     - ``runs/r18_g7500_baseline.rst`` (port slack by interface and worst
       paths by unit, ``scripts/port_slack.py``)
     - fixed, passes
   * - SG5
     - TIMING0 to TIMING5 reset to the slowest legal values at 1.25 ns. At
       1.0666 ns tRFCpb 224 gives 238.9 ns against 280 ns, and tpbR2pbR and
       tpbR2act fall short too, so software that enables without writing
       them breaks DRAM timing. The locked bench expects the 1.1 reset
       values.
     - serious
     - The reset values stay. The grade's interface note
       (*Macrame-MSCH LPDDR5X-7500 interface*, Timing registers) says they
       are illegal at 7500 and requires software to write TIMING0 to
       TIMING5 before CTRL.enable.
     - the grade's interface note; the bench's ``config`` run, which
       programs the timing registers
     - fixed, passes
   * - SG6
     - A shared script could change only if the 1.0 and 1.1 stages kept
       their content stamps, which hold the scripts' checksums, so no shared
       script could change.
     - minor
     - A shared script may change if the rebuilt 1.0 and 1.1 netlists and
       DEFs are byte-identical to a build from before the change. Otherwise
       the grade takes its own copy.
     - checksum comparison of a clean rebuild against the earlier build, in
       r19
     - fixed, passes

Release 2.1 review
------------------

The plan of release 2.1 (release 2.0 laid out again with spare cells, so
that a later fix needs only metal masks) was reviewed before the first
change. Each case below held for that plan. The plan's runs are recorded
in ``runs/r20_g7500s_spares.rst``; the final 2.1 layout's sign-off run, own
checks, reach report and digests, the one-piece sign-off of all four
releases and CI in ``runs/r21_release_2v1_hold_and_rebuild.rst`` (r21).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - SP1
     - The stitch script chains every SDFH instance. A spare placed before
       the stitch would get SI on a chain but SE on its tie cell, load 0 in
       shift and make its chain shift out constants. If the stitch skipped
       spares instead, the floorplan check would fail on scan flops without
       a chain and on SE pins that ``scan_en`` does not reach.
     - serious
     - Spare flops take their clock and ``scan_en`` when they are placed,
       only D is tied, and the stitch chains them with every other flop of
       their clock.
     - scan shift through every chain and the floorplan check on the 2.1
       layout, the reach report's structure check (no SE or SI on a tie)
       (r21); the floorplan check at placement in CI
     - fixed, passes
   * - SP2
     - The bank tracker (``clk``) sits beside the configuration registers
       (``cfg_clk``). A reach report by cell kind passes when a tracker fix
       finds only a ``cfg_clk`` spare, whose register would update on every
       second ``clk`` edge.
     - serious
     - Flop reach is counted per clock from the chains. Clusters over the
       configuration registers carry a flop of each clock, and registers
       that placement pulls away get a ``cfg_clk`` flop beside them.
     - the reach report's per-clock rows, at placement in CI and on the
       final layout (r21)
     - fixed, passes
   * - SP3
     - Nothing keeps the TIMING0 to TIMING5 flops in the west, and
       timing-driven placement can pull them 20 to 35 um from extras fixed
       at the floorplan.
     - serious
     - The extras are placed after global placement beside their placed
       registers and fixed before legalization and the clock tree.
     - the reach report's TIMING count, at placement in CI and on the final
       layout (r21); the TIMING list against the RTL and its bad case in CI
     - fixed, passes
   * - SP4
     - Setup closed at +68.7 ps only after 68 threshold swaps. An RVT NAND2
       with its wire costs tens of ps at SS, and a base-frozen fix can
       neither swap thresholds nor resize.
     - serious
     - SLVT NAND2x2 and NOR2x2 sites within 10 um of the bucket, select
       and grant-loop registers, inside the 32% share. The insertion cost
       is measured (an RVT gate at 20 um costs about 105 ps, not 40), and
       the reach report names each cone whose slack one insertion would not
       fit.
     - the reach report's SLVT rows and cone list; the SLVT share of the
       final netlist (r21); the cost fit (r20)
     - fixed, passes; the queue's cones are listed
   * - SP5
     - A later metal change would start from a rebuild of 2.1, and a
       ``base_layers`` comparison with that rebuild passes after a tool
       change that moved cells, while the new metal no longer fits the
       wafers.
     - serious
     - ``g7500/base_2.1.csv`` keeps the sha256 digests of the final DEF,
       netlist and GDS with each step's tool version, and the 2.1 hand-off
       folder holds the same. The GDS is written without timestamps.
     - ``make g7500s-base-check`` and its bad case, one cell moved in a copy
       of the DEF, on the build where the digests were pinned and on the
       clean clone of ``make signoff`` (r21)
     - fixed, passes
   * - SP6
     - One cluster of one cell of each kind is about 1.3 um2, so the first
       estimate of 50 um2 was low, and the floorplan check read the
       floorplan DEF with scan flops at plain-flop size, which misses spares
       inserted later and undercounts spare flops.
     - minor
     - A staggered lattice, and every spare counted at its own size from
       the final layout, wherever the flow inserted it. Starting utilization
       is reported with and without spares.
     - the floorplan check on the 2.1 layout (r21) and at placement in CI
     - fixed, passes: 52.97% with spares, 52.51% without

Release 2.2 review
------------------

The plan of release 2.2 (TIMING0 to TIMING5 reset to a LPDDR5X-7500 part's
values, in metal only on the 2.1 base) was reviewed before the first change.
Each case below held for that plan. The runs are recorded in
``runs/r22_release_2v2_metal.rst`` (r22).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - ME1
     - A set bit of TIMING2 joins its OR2 extra to ``both_reset`` and to the
       flop's old D net. If every net whose pins change is ripped up and
       routed again on M1 to M4, ``both_reset`` loses any 2.1 segment on M5
       to M7 and its V4 cuts, so the held layers from V4 up and the mask
       claim fail although the new wiring is low.
     - serious
     - Every net keeps its 2.1 shapes. The nets that lose a pin are pruned
       to the routing that still joins their pins, and a net that keeps its
       routing gets its new pins by a branch routed in a scratch session
       with every other net held, ending on a via to its own M2 to M4 wire.
       The mask report counts removed shapes as well as added ones.
     - the 2.2 sign-off's ``[frozen]`` check with ``base_layers`` and
       layers V4 to M9, the mask report (six layers differ, V1 to M4, none
       from V4 up) and the wiring check (three nets kept all their routing
       and gained a branch), each with its bad case (r22)
     - fixed, passes
   * - ME2
     - 2.1's reach report compares the TIMING extras in reach with the 45
       that the change needs; after 2.2 all 45 are used, so it would read 0
       of 45 and fail. An inverting gate taken from a lattice cluster leaves
       cells near it far from the next of its kind, and a later fix there
       loses it without warning.
     - serious
     - Rules for a layout that uses spares: a used extra is served when it
       is connected and within 20 um of its register, reach is judged on
       the spares left, and every area that a used spare leaves without a
       kind within 20 um is listed with its figure. The reset complement is
       one lattice OR2 for the whole group, from the synchronized resets.
     - the reach report on the 2.2 layout (45 of 45 served; the OR2 of
       cluster l16 leaves 1,720 cells up to 33.78 um from an OR2, listed),
       its region-removed bad case, and the rules on rewired copies of the
       2.1 DEF with a tied extra as bad case (r22)
     - fixed, passes; the hole is listed
   * - ME3
     - The RTL patch also changes CTRL's reset value by a context error. The
       register block compared with ``both_reset`` low passes, ``equiv``
       and ``rtl`` compare with the same patched RTL, and the bench reads
       back only TIMING0 to TIMING5, so the extra change is built into
       metal unseen.
     - minor
     - A second proof with ``both_reset`` high: every register bit but the
       45 takes 2.0's value and the 45 take the interface note's table.
     - ``make g7500m-rtl-proof`` in CI, with the bad cases of a changed
       write path and of CTRL's reset value, each failing at its own bit
       (r22)
     - fixed, passes
   * - ME4
     - If the bench's DRAM timing checks and reset read-back took the 7500
       values from the RTL patch, the generator's list or the model, a
       wrong value there would be checked against itself.
     - minor
     - The bench patch types the six reset words and the 20 field values
       from the interface note's table of release 2.2.
     - the 2.2 bench's read-back after the joint reset and its traffic
       from reset in the sign-off run and in CI, and ``make
       g7500m-mutant-reset`` (tRFCpb reset 262 is caught) (r22)
     - fixed, passes

Release 3.0 review
------------------

The plan of release 3.0 (the grade's second tape-out base, release 2.2's
function with its logic and clock power cut by 15%) was reviewed before the
first change. Each case below held for that plan. The runs are recorded in
``runs/r23_release_3v0_power.rst`` (r23).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
   * - PR1
     - The sign-off adds ``macro_mw`` to each SRAM inside
       ``macro_power_mw``, and ``power_mw`` includes it. A goal on total
       ``power_mw`` is met by cutting SRAM reads with no logic saved, and
       the least-used FIFO then counts below the mission's 2.34 mW.
     - serious
     - The goal is on ``power_mw - macro_power_mw`` at 85% of 2.2's value
       of the same figure (9.990 mW); ``macro_mw`` stays 2.17 mW unless the
       least-used SRAM falls below 0.17 mW by its Liberty.
     - the goal in the 3.0 sign-off (9.494 mW), and the breakdown of 2.2
       and 3.0 side by side; the least-used SRAM draws 0.1718 mW in both
       (r23)
     - fixed, passes
   * - PR2
     - A bank that loads only under ``if (load)`` becomes a gated bank
       without its hold mux, and its gate opens on ``scan_en``. A lockstep
       bench that toggles ``scan_en`` or a proof with it free finds 3.0
       loading where 2.2 holds.
     - serious
     - The proof and the lockstep run hold ``scan_en`` at 0 and still drive
       ``test_mode`` and both resets; shift is covered by the scan shift
       simulation through every chain.
     - ``make g7500lp-rtl-equivalence`` (every module equivalent, ``test_en``
       held at 0), ``make g7500lp-lockstep`` (three seeds, ``test_mode`` and
       both resets driven), each with the bad case of bank 5's column-timer
       gate, and scan shift through all 16 chains of the 3.0 layout (r23);
       the flat top proof gave no answer
     - fixed, passes; flat top open
   * - PR3
     - A setup floor of 20 ps lets recovery take any endpoint below every
       one-gate insertion from the spares, and a recorded count or
       histogram cannot fail.
     - serious
     - Recovery stops at 90 ps of setup slack, above 2.1's dearest cheapest
       insertion; the reach report fails above 2.1's 13 cones; the sign-off
       carries a goal of at least 20 ps on ``setup_slack_ns``.
     - the reach report on the 3.0 layout (0 cones) with its bad cases
       (spares removed, and slack lowered by 100 ps: 809 cones, fails), the
       slack histogram of 2.2 and 3.0, and the goal (+71.6 ps) (r23)
     - fixed, passes
   * - PR4
     - The utilization band leaves about 10 um2 for the power changes once
       the spares are in, and about 38 new gates would fill it before any
       enable logic.
     - serious
     - The power changes together keep starting utilization without spares
       at or below 2.0's 52.51%, paid for by the hold muxes that the gates
       remove.
     - the floorplan check on the 3.0 layout: 52.21% without spares and
       52.64% with them, for 265 new gates (r23)
     - fixed, passes
   * - PR5
     - Hold at the ECO stage's 10 ps aim in the layout tool is met by
       construction, while sign-off reads about 9 ps, so 3.0 would pad
       again and spend the power it recovers.
     - minor
     - Hold is the locked limit from the sign-off's own timing; the ECO
       stage mends only the ends that miss its aim; the setup floor is a
       goal.
     - the 3.0 sign-off's hold (+9.3 ps at FF, +11.6 ps at SS) and the ECO
       stage's 72 hold buffers (r23)
     - fixed, passes
