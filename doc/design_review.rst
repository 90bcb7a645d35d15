Macrame-MSCH design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. Findings R1 to R16 came from that
review. A second review of the plan added cases S1 to S5. Every case below
held for the plan, and each fix is now in the specification or in
*Macrame-MSCH interface*. Later changes to the architecture get the same
review.

The status column says where the fix stands. The run column names the bench
run (``+test=NAME``) or flow run that covers the case, and says "miss" until
that run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10 6

   * - id
     - case
     - severity
     - fix
     - covered by
     - status
     - run
   * - R1
     - A RD16 read its payload a cycle after the grant and reached DFI on the
       same edge as a PRE granted a cycle later. Timers loaded at the grant
       ran a cycle short of tRTP and tWR.
     - serious
     - Every command takes two stages from grant to DFI, and timers count
       from the grant. An entry is freed a cycle after its last payload
       read.
     - protocol checker in every run, ``protocol`` (column then PRE at
       minimum tRTP and tWR)
     - fixed in the design
     - miss
   * - R2
     - A row hit with the same port and ID issued about 30 cycles before an
       older miss, and its tag retired the wrong request.
     - serious
     - Tags leave in issue order, and an initiator keeps the IDs of its
       outstanding requests unique on its port.
     - scoreboard in every run, ``ordering``
     - fixed in the design
     - miss
   * - R3
     - With WCK stopped, the CAS in front of a RD16 landed in the slot of a
       PRE granted a cycle later.
     - serious
     - The CAS is granted in a slot of its own, and a column command waits
       tWCKSYNC after it.
     - ``protocol`` (WCK stop and restart)
     - fixed in the design
     - miss
   * - R4
     - Refresh pull-in sent REFpb to two bank pairs on consecutive cycles,
       and an ACT broke tpbR2act.
     - serious
     - Per-rank tpbR2pbR and tpbR2act counters gate REFpb and ACT.
     - ``refresh`` (pull-in with requests arriving)
     - fixed in the design
     - miss
   * - R5
     - A RD16 with auto-precharge closed its bank without clearing the
       row-hit bits, and a second hit to the row waited forever.
     - serious
     - Auto-precharge is broadcast as a PRE, and a last burst drops it while
       another valid entry hits the same row.
     - ``protocol`` (write with auto-precharge, then a read to the row)
     - fixed in the design
     - miss
   * - R6
     - Under saturated row hits the PRE for a refresh at its limit never
       became legal.
     - serious
     - A refresh at its limit heads the key, bars ACT and column commands to
       its pair, and its PRE is exempt from the row-hit rule.
     - ``refresh`` (saturated row hits, short tREFI)
     - fixed in the design
     - miss
   * - R7
     - One same-row pointer could not keep three entries in order, and a
       pointer cleared from the valid bit could name a reused entry and
       deadlock.
     - serious
     - Chains of predecessor pointers, each cleared when its predecessor's
       last burst is granted. An urgent or aged entry promotes its chain's
       head.
     - ``ordering`` (three ports, full queue of one row with the watchdog)
     - fixed in the design
     - miss
   * - R8
     - A core reset alone during an ACT pair lost ACT-2, restarted with all
       banks closed and forgot the refresh debt.
     - serious
     - ACT-2 is still sent. After release the core waits out tRAS, tWR and
       tRFCpb, sends PREab to each rank and starts refresh at its limit.
     - ``core_reset``
     - fixed in the design
     - miss
   * - R9
     - A configuration reset alone could stop refresh, or a default of
       refresh on sent REFpb before DRAM init.
     - serious
     - DRAM-control registers are reset only by both resets together. No
       command goes out before ``dfi_init_complete`` and the enable bit.
     - ``cfg_reset``, ``init_phyupd``
     - fixed in the design
     - miss
   * - R10
     - After a core reset alone the NoC's copy of the time base ran ahead,
       and urgency never fired.
     - serious
     - Requests carry a budget, the input register adds the time base, and
       the urgent bit is latched.
     - ``urgency`` (across a core reset, budgets near the wrap)
     - fixed in the design
     - miss
   * - R11
     - With bump columns alternating by rail, 75 um one-sided M8 runs took
       1.4% against a 0.6% share.
     - serious
     - Checkerboard bumps, 1.2% on M8 and M9 and 1.2% below, M8 filled close
       to its spacing limit.
     - bare-grid IR run at the floorplan, sign-off IR on ``workload``
     - fixed in the design
     - miss
   * - R12
     - The SRAM Liberty gives about 4.3 mW a macro on ungated clocks, 44 mW
       for ten against 20 mW planned.
     - serious
     - SRAM clocks are gated by their enables. No SRAM counts under 2.0 mW,
       and the IR figure is also given with each at exactly 2.0 mW.
     - sign-off power and IR on ``workload``, the project's IR script
     - fixed in the design
     - miss
   * - R13
     - The per-entry grant loop came to 33 to 48 gate stages, 1,400 to
       1,950 ps at SS.
     - serious
     - Each bank's best hit and miss are picked a cycle ahead, and the loop
       picks among 64 candidates in about 23 stages.
     - synthesis of the select and tracker at SS, placed timing at SS
     - fixed in the design
     - miss
   * - R14
     - A REFpb pulled in at a request's queue entry put its ACT-1 on DFI in
       cycle 13.
     - serious
     - Refresh pulls in only while no port holds a request and the queue is
       empty. The bound excludes a bank pair in tRFCpb.
     - ``idle`` with refresh enabled
     - fixed in the design
     - miss
   * - R15
     - Row hits in one bank group give 250 columns per 1,000 cycles.
     - minor
     - The row-hit run spreads its hits over all four bank groups, and the
       single-group rate is stated.
     - ``rowhit``
     - fixed in the design
     - miss
   * - R16
     - The unit estimates add up to more than 50,000 cells.
     - minor
     - None needed. The count at first synthesis sets ``QUEUE_DEPTH``.
     - first synthesis cell count
     - already handled
     - miss
   * - S1
     - A new entry written in the cycle after its row's last burst was
       granted pointed at that entry and never issued.
     - serious
     - The predecessor search skips every entry whose last burst has been
       granted, in the same cycle too.
     - ``ordering`` (predecessor granted in the cycle of the write), select
       pipeline model
     - fixed in the design
     - miss
   * - S2
     - An asynchronously asserted reset reached synchronous-reset flops at
       different edges and could corrupt a command on DFI.
     - serious
     - Each reset passes through two flops without asynchronous clear for
       assertion and release, and all logic takes their output.
     - ``core_reset``, four-state reset simulation, sign-off crossings
     - fixed in the design
     - miss
   * - S3
     - Shift and the configuration paths relied on zero skew between the
       ``clk`` and ``cfg_clk`` ports. At 150 ps a mixed chain lost a bit.
     - serious
     - Each clock has its own chains. The port skew is limited to 30 ps and
       added to the uncertainty of paths between the clocks.
     - scan shift simulation, sign-off timing
     - fixed in the design
     - miss
   * - S4
     - A display request whose deadline passed in its FIFO entered the queue
       with a slack that read as about 82 us.
     - serious
     - Stamps count in units of four cycles, and a slack above 16383 sets the
       urgent bit at queue entry.
     - ``urgency`` (deadline passed in the FIFO)
     - fixed in the design
     - miss
   * - S5
     - A row left open on an idle channel put the next miss's ACT-1 on DFI at
       edge 24.
     - serious
     - Open banks are precharged once no port or queue entry holds a
       request, and the idle definition includes that.
     - ``idle`` (row change in one bank)
     - fixed in the design
     - miss
