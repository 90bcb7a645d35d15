First whole sign-off runs
=========================

The first whole sign-off ran on the routed layout of the 06:46 netlist
(QUEUE_DEPTH 64, before the depth was set). The flow's own checks passed:
slack, clocks, electrical, routing, DRC, LVS, grid, macros and placement,
with setup +52 ps at SS and hold +6.8 ps at FF. Five checks failed or could
not run::

  fail mutants all: 80 % (at least 85), 24 of 30 caught
  fail structure unread_input: 28 unread inputs not listed
  fail crossings unlisted/func: 725 crossings with no [[crossing]] entry:
       cfg_rst_n (asynchronous) to u_csr.write_strb[3] (clk)
  error power, ir: power.macro_mw: fakeregfile_64x64 must be a macro of the
       layout, with a power above zero
  fail port_buffers (timing run before it): 140 ports meet logic with no buffer

Causes and fixes:

* Synthesis had merged the test-mode bypass of the reset synchronizer into a
  glitch-free gate whose consensus term let the raw ``cfg_rst_n`` reach 724
  flops with ``test_mode`` low. The bypass is now built from an inverter and
  an AO22 instantiated in the wrapper, and the reset pins reach only the
  synchronizers' first stages, as the ``[[crossing]]`` entry states.
* The unread inputs are the AXI4-Lite byte offset and protection bits, the
  PHY update type and the two low budget bits of each request word, which the
  deadline stamp in units of four cycles drops. They are listed with their
  reasons.
* The SRAM power is set as the specification says: the least-used SRAM of the
  peak workload (an ingress FIFO) draws 0.145 mW by its Liberty, so
  ``macro_mw`` is 1.86 mW.
* Placement buffers every port that switches.
* The bench gained cases for the surviving mutants.

The second whole run is on the committed design at QUEUE_DEPTH 48 (RTL of
commit f8801b6, layout flow of 5d6b831, bench of ce2aa65), routed in 2 min 38 s
at 8 threads, with the run's figures recorded in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS macrame_msch: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=================================  =================  ==================
figure                             first (depth 64)   second (depth 48)
=================================  =================  ==================
synthesized cells                  56,357             50,556
die                                199.8 x 99.9 um    192.24 x 96.12 um
utilization, final                 61.1%              61.1%
setup slack, func SS               +52 ps             +72 ps
hold slack, FF                     +6.8 ps            +7.7 ps
clock skew / port skew             24 / 12 ps         21 / 9 ps
clock slew at TT                   31 ps              32 ps
power at the peak workload         (not run)          31.5 mW
IR drop at that power              (not run)          2.04% (14.2 mV)
router violations, DRC markers     0, 0               0, 0
mutants caught, all / control      24/30, 17/20       26/30, 17/20
coverage, lines / branches         99.6 / 97.3%       99.6 / 97.9%
=================================  =================  ==================

The worst setup path at SS ends at the queue's rescan bank register
(``u_cmd_queue.scan_bank[1]``, +72.3 ps), then the ingress token buckets
(+79.7 ps). Four mutants in "all" and three in control logic still survive;
the bench is being extended for them. The DRC deck ran on 40 of the die's 200
windows, and 38,506 markers of 14 rules that stock blocks also break were
not judged. LVS traces metal and vias to the cells' pins; ASAP7 has no device
extraction deck. Paths and power that touch the SRAMs rest on its typical-only
view and are estimates.
