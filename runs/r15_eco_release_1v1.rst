Release 1.1: URGENT_PORTS as a functional ECO on the routed 1.0 database
========================================================================

Release 1.1 makes the set of ports whose deadlines can make an entry urgent a
register, URGENT_PORTS at 0x064 (reset 0x03). The 1.0 RTL and flow are
unchanged. The RTL change is ``eco/rtl.patch``, applied by make to a copy
under ``build/eco/src``, and it reaches the layout only through the ECO
stage on ``build/pnr/final.odb``. Every figure below comes from commit
9cf6ffb in the main build folder, unless it names another run.

Patch
-----

The patched copy was synthesized with the 1.0 script (50,863 cells against
50,797). ``scripts/eco_patch.py`` simulates the routed 1.0 netlist and the
new netlist on 24,576 patterns, half of them stepping every bus of up to 12
bits through all its values, with registers, input ports and SRAM outputs
matched by name. 416 endpoints differed. The patch was made in three kinds
of edit (``build/eco/patch/report.txt``)::

  takeover: new net _011855_ drives old net(s) _011511_ net1103, 5 cells
  delta: u_csr.r_data_reg[0]$_DFF_P_/D = OR2 of the old net and _029732_, 4 cells
  delta: u_csr.r_resp_reg[0]$_SDFFE_PP0P_/D = AND2 of the old net and _029568_ | ~_019737_, 5 cells
  cone: u_csr.b_resp_reg[0]$_SDFFE_PP0P_/D, 13 cells
  eco_patch: 77 cells added, 16 removed, 2 nets taken over, 12 pins moved;
  every endpoint matches the new netlist on 24576 patterns

* The display/camera compare drove two nets that fed only the queue's write
  (``held_deadline``, ``urgent``, ``link_urgent`` and the miss registers of
  the write's bank). The new select of ``cfg.urgent_ports[win_port]``, five
  cells, now drives both nets, whose buffers and loads stay. With
  URGENT_PORTS at its reset value the select equals the old compare on every
  pattern, which is how the two nets were found.
* Each of the eight read data bits gets the old net ORed with the decode of
  word 25 and the register bit, and the read and write responses get the old
  net ANDed with the term that makes word 25 mapped.
* The eight flops, their clock gate and the write logic are copied whole.
  The flops become SDFHx1 in layout, as in 1.0.
* 16 cells of the old compare and of the old response logic were left
  without loads and removed.

A match of a word is evidence, not proof. The equivalence check compared
the patched netlist, before layout, with the patched RTL and found no
difference (``make eco-patch-equivalence``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Two earlier forms of the patch failed that check, each on a net that agreed
with the wrong old net on every pattern (the response of word 66, and a write
response term). The bus sweep and the rule that a combined patch needs at
least eight patterns of difference came from those failures.

Layout
------

``eco/layout.tcl`` applies the patch to the 1.0 final database with fill
removed. The flops and the gate go beside AGING (``u_csr.g_register[19]``),
the gate hangs on ``clknet_leaf_15_cfg_clk`` 1.7 um from its buffer, and the
flops join the ``cfg_clk`` chain after ``u_csr.g_register[19].g_bit[20]``.
The select goes where the old compare was. Every 1.0 cell is locked through
legalization and repair, and marked do-not-touch during repair. The stage
took 46 s at 8 threads::

  eco: patch, 77 cells added, 16 removed, 14 empty nets removed
  eco: 165 nets to route again
  eco: patched, setup -281.8 ps, hold 10.1 ps, 16 slew and 0 capacitance violations
  eco: repair, 7 cells added or resized: eco1_u19 eco1_u37 eco1_u43 eco1_u45 load_slew11919 load_slew11920 load_slew11921
  eco: 0 start cells changed master, 0 moved
  eco: final, setup 21.1 ps, hold 10.1 ps, 0 slew and 0 capacitance violations

The patched layout missed setup by 282 ps on the path from
``u_port_arb.win_port[1]`` through the select into ``miss_urgent[6]``,
because the select's new loads slowed the winner register's nets (366 ps of
slew on ``win_port[1]``). Three buffers that repair put on those nets and
four resized select cells closed it. The first placement, with the register
beside the queue, met timing but hung the gate 67 um from the nearest
``cfg_clk`` leaf, and the clock report then read 36.8 ps of ``cfg_clk`` skew
against its 30 ps bar. In that layout, the hold repair of the router added
128 buffers for one endpoint 17 ps short. The stage therefore mends hold
misses of the change with a buffer at the failing pin. None was needed in the
final placement.

==============================  ====================  ====================
figure                          release 1.0           release 1.1
==============================  ====================  ====================
sign-off verdict                SIGNOFF PASS, 28      SIGNOFF PASS, 29
                                passed                passed (``frozen``
                                                      and ``goals`` added)
synthesized / placed cells      50,797 / 61,114       50,863 / 61,178
cells added / removed /         n/a                   80 / 16 / 0 / 0
resized / moved
nets rerouted                   n/a                   195
setup slack, func SS            +38.2 ps              +38.2 ps
hold slack, FF / SS             +9.5 / +27.7 ps       +10.1 / +27.7 ps
setup slack, shift SS           +3,462 ps             +3,462 ps
timed endpoints                 49,339                49,382
clock skew / port register      20.4 / 12.1 ps        23.1 / 19.9 ps
skew
clock slew at TT (limit 60)     32.6 ps               49.7 ps
power at the peak workload      33.23 mW              33.23 mW
IR drop at that power           1.44% (10.1 mV)       1.44% (10.1 mV)
mutants, all / control          29/30, 19/20          30/30, 19/20
coverage, lines / branches      99.6 / 97.9%          99.6 / 97.9%
bench, 11 and 12 runs           31.2 s                36.9 s
DRC / router violations         0 / 0                 0 / 0
==============================  ====================  ====================

The 1.0 column is the whole sign-off run of ``r11_closure_signoff.rst``,
whose mutant figure predates the urgency run's promotion case
(``r14_promotion_mutant.rst``). The worst paths did not
change. Setup is the ingress rate register into its token bucket
(``g_ingress[4].u_ingress.rate[0]`` to ``bucket[17]``, +38.2 ps at SS), and
hold is ``noc_disp_req_data[29]`` into ``g_ingress[0].u_ingress.in_word[29]``
(+9.5 ps on 1.0, +10.1 ps on 1.1 at FF). The worst sign-off path through an
ECO cell is ``dfi_phyupd_req`` into ``u_csr.r_data_reg[3]`` through the new
OR (+178.9 ps at SS). The select's path into ``miss_urgent[6]`` is not among
the sign-off's reported paths. The layout's own timer puts it at +21.1 ps,
against +27.9 ps for the worst path of 1.0 in the same timer. The clock
slew rose because the new gate (ICGx1) drives the eight new flops with
53.2 ps of slew at TT, and the port skew rose with the repaired nets of the
winner register.

.. image:: eco_layout.png
   :width: 640
   :alt: routed layout with the 80 added cells in red, most beside the
         configuration registers at the west edge and five where the
         compare was, and the 16 removed cells in blue

Sign-off
--------

``signoff run signoff/macrame_msch_eco.toml --record`` on the main build
(``build/signoff/eco``, 86 minutes on a machine shared with CI and a second
build) wrote the 1.1 rows of ``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 16 changes
          note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 95 (control): ...msch_cmd_queue.sv:754: u_cmd_queue.inval_miss[16] stuck at 0 ...
  PASS  goals        6 of 6 items passed
  figures: ... cells_added=80 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=195
  SIGNOFF PASS macrame_msch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults

The ``[frozen]`` table compares with ``build/pnr/final.def`` and keeps
ports, pins, pin order, outline, placement and clock tree. Its exceptions are
the new register's flops and gate (nine clock-tree changes) and the 16
removed cells, each named. The goals hold ``cells_moved`` at 0 and
``cells_added`` at 200 at most (80). ``equiv`` compares the ECO's routed
netlist with the resynthesized patched netlist, and ``rtl`` with the patched
RTL.

Own checks on the ECO's layout
------------------------------

Every own check of 1.0 ran on the ECO's layout (``make eco-own-checks``) and
passed:

* scan shift through all 16 chains at the new length, the ``cfg_clk`` chain
  at 575 flops (1,192 shifts, 9,693 bits compared);
* the four-state check on the patched RTL;
* SLVT share, 5.43% synthesized and 3.99% final;
* the floorplan rules on the final DEF (240,577 checks, starting
  utilization 51.84%, no ``scan_en`` tree net over 24 pins);
* the grid comparison against the 1.0 floorplan (20,584 VDD and 20,693 VSS
  shapes and vias, none missing or added) and its bad case;
* IR at 1.25 times peak power from the 1.1 power report: case a 1.89% VDD
  and 1.50% VSS, case b 1.70% and 1.46%, as on 1.0;
* the views check at SS, FF and TT (``VIEWS PASS``);
* the clock report (``CLOCK PASS: 27 figures within their bars``), with
  ``cfg_clk`` skew 25.3 ps at SS against 7.0 ps on 1.0, and the new flops'
  clock pins at 53.2 ps of slew at TT against the 60 ps bar.

``make handoff`` collected 16 files of each release with its manifest in
``build/handoff/1.0`` and ``build/handoff/1.1``.

CI
--

``bash .ci/run`` on a clean clone of commit 9cf6ffb, with an empty home
folder, passed all 13 steps in 5,006 s (83 minutes). The release 1.1 lane
ran its bench in the sign-off command (854 s) and the three mutant cases
(23 s) beside the 1.0 bench group, which took the whole time because of its
coverage check. The machine ran this ECO's sign-off run and a second clean
build at the same time, at a load average of about 22 on 15 cores, so the
figure is not that of a quiet machine, where 1.0 took 71 minutes.

Not checked
-----------

* The word matches that led the patch are random evidence; only the
  equivalence checks above prove the result.
* The register's write during saturated traffic is judged only on settled
  requests, and the model's ACT-slot check judged no slot in the
  ``urgent_ports`` run (``r14_promotion_mutant.rst``).
* Power and IR rest on the typical-only SRAM model, as in 1.0.
