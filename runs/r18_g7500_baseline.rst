Release 2.0 baseline: release 1.1's RTL at 1.0666 ns on the 1.0 floorplan
==========================================================================

Before any change for the LPDDR5X-7500 grade, release 1.1's patched RTL was
synthesized unchanged at the grade's clocks (``clk`` 1.0666 ns, ``cfg_clk``
2.1332 ns) and laid out on the 1.0 floorplan with the 1.0 settings
(``make g7500-baseline-timing``, commit 221f075, build folder
``build/g7500/baseline``). Sign-off's timing group then ran on the routed
result (``--only timing``). The plan projected the worst 1.0 path, the rate
register into its token bucket (+38.2 ps at 1.25 ns), to about -145 ps, and
the grant loop to a similar miss.

Figures
-------

================================  ======================================
figure                            baseline
================================  ======================================
cells after synthesis             51,140 (SLVT 5,331, LVT 9,971,
                                  RVT 35,838)
SLVT share, synthesized           10.42%
starting utilization              52.03% (rule: at most 53%)
placement, layout tool's timing   +17.9 ps, TNS 0
after the clock tree              +20.5 ps setup, +0.7 ps hold
after routing and the ECO stage   +37.5 ps setup, +2.5 ps hold
standard-cell area, final         11,033 um2 (61% of the core)
router violations                 0
sign-off ``slack``                36 of 36 items pass
sign-off setup at SS              +42.7 ps (TNS 0)
sign-off hold at FF               +0.7 ps, at the SRAM write data of
                                  port 5
================================  ======================================

The synthesis at 1.0666 ns spent more SLVT than at 1.25 ns (10.4% against
6.1%) and built the sums of the token bucket with wider carry networks, so
the projection from the 1.0 figures did not hold. All eight checks of
sign-off's timing group passed, in 45 minutes at four cores::

  PASS  electrical   13 of 13 items passed, 698 s
  PASS  parasitics   3 of 3 items passed, 704 s
  PASS  slack        36 of 36 items passed, 709 s
  PASS  corners      11 of 11 items passed, 709 s
  PASS  exceptions   3 of 3 items passed, 2701 s
  PASS  constrained  19 of 19 items passed, 2703 s
  PASS  clocks       16 of 16 items passed, 2703 s
  PASS  sdc          21 of 21 items passed, 2705 s
  figures: period_ns=1.0666 setup_slack_ns=0.042677 hold_slack_ns=0.000684 timed_endpoints=49382

Worst paths by unit
-------------------

From ``make unit-paths`` on the final database, setup at SS in the layout
tool's timing with the final extraction (``final_units.rpt``):

======================================  =========  ================================================
group                                   slack ps   path
======================================  =========  ================================================
token bucket into itself                +37.5      ``g_ingress[2]`` ``bucket[0]`` to ``bucket[16]``
rate register into the token bucket     +38.7      ``g_ingress[2]`` ``rate[0]`` to ``bucket[16]``
SRAM inputs                             +41.5      ``g_ingress[3]`` ``time_bit`` to the FIFO's
                                                   write data (deadline stamp)
into the select register                +45.8      ``u_cmd_queue.miss_urgent[13]`` to
                                                   ``u_select.g_entry[3]``
grant loop, tracker to select register  +46.9      ``bank_open[25]`` to ``u_select.g_entry[3]``
command queue                           +55.5      ``scan_bank[1]`` to ``found_misses[10]``
into the bank tracker                   +62.4      ``u_cmd_queue.miss_urgent[7]`` to ``bank_open[30]``
grant loop, tracker to tracker          +75.8      ``pre_ready[23]`` to ``wr_ready[21]``
SRAM outputs                            +96.2      ``u_ram_a`` read data to ``miss_entry[114]``
======================================  =========  ================================================

Port slack by interface
-----------------------

As sign-off computed it, from its timing tables (``scripts/port_slack.py
build/g7500/baseline/signoff``), in the functional mode:

===================  ========  =======  ========  =======  ===========================================
interface            setup SS  hold SS  setup FF  hold FF  worst setup path at SS
===================  ========  =======  ========  =======  ===========================================
NoC inputs           +90.3     +37.9    +323.4    +9.8     ``noc_cam_req_data[0]`` to ``in_word[41]``
NoC outputs          +155.4    +142.2   +380.5    +61.9    port reset synchronizer to
                                                           ``noc_cpu_req_ready``
issue bus outputs    +302.3    +142.3   +495.2    +62.0    ``dp_issue_ap`` register to its port
DFI inputs           +194.6    +75.4    +338.8    +23.8    ``dfi_init_complete`` to the refresh state
DFI outputs          +223.1    +132.6   +367.7    +59.0    ``dfi_phyupd_ack`` register to its port
AXI4-Lite inputs     +324.1    +42.4    +750.4    +10.4    ``axil_araddr[7]`` to the read data register
AXI4-Lite outputs    +760.6    +138.2   +950.5    +60.7    configuration reset to ``axil_bvalid``
===================  ========  =======  ========  =======  ===========================================

NoC ready is the tightest output (+155.4 ps, the plan projected about
+130 ps), and the issue bus keeps +302.3 ps (about +270 ps projected). Every
interface meets its budget with room, so no port register moves.

Diagnosis and what followed
---------------------------

The baseline meets the grade's timing as it stands, with about 40 ps to
spare. The worst cone is still the token bucket's: the refill sum, its
capacity compare and the head's fit come one after the other behind the
rate and bucket flops, and the eligibility of the next head follows the
SRAM read through an increment and a second sum. The deadline stamp behind
the input register is next, then the select's register. The grant loop
itself, from the tracker's ready flags back to them, has +75.8 ps, so the
loop needs no change at this clock. Its longest extension is the grant's
path into the command queue's rescan pointer, which the synthesis estimate
named as its latest path once the bucket was shortened.

The RTL changes of commit 2f6125d therefore go into the ingress (bucket
compares as signs of three-operand sums from the registers, room for the
next head formed from registers, the stamp's late unit in carry-save form)
and into the rescan pointer (a parallel prefix in place of a subtraction),
with no register added or moved. Their effect is in
``runs/r19_g7500_closure.rst``.

Not run here: the rest of sign-off (bench, coverage, power, IR, DRC, LVS) on
the baseline, which is not a release.
