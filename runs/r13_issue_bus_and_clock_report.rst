Issue bus clock to output and the clock report on the 1.0 layout
=================================================================

Two questions were open on the layout of release 1.0, which is the build of
r11 (``build/pnr`` at 13:09) and equals the clean rebuild of r12. The late
clock to output of the issue bus had risen from 493.1 ps in r06 to 644.5 ps
with no traced cause, and the slew in the clock trunk and the delay and slew
of the ``scan_en`` tree had not been measured since r08. Both were read from
18:10 to 18:45 on that build, and on the final layout of r06, which its build
folder still holds. Nothing was rebuilt.

Issue bus clock to output
-------------------------

We timed ``dp_issue_col[4]`` in sessions of the router's tool on each final
layout, with ``func.sdc``, the slow corner alone and the layout's own
extraction, as the views check times its ports. A session of OpenROAD on
sign-off's exported layout and SS parasitics repeats the sign-off path and its
+385.8 ps of slack. The layout's own extraction gives, at SS::

  r06  2   2.5   45.2   35.2  371.9 ^ _061338_/Y (INVx1_ASAP7_75t_R)
       1  14.8   84.4   62.5  435.0 ^ rebuffer1675/Y (BUFx3_ASAP7_75t_R)
       1  10.4   43.2   39.4  488.7 ^ output5441/Y (BUFx3_ASAP7_75t_SL)
                                490.5   data arrival time
  r11  2  11.8  182.7   93.8  448.2 ^ _059751_/Y (INVx1_ASAP7_75t_R)
       1   5.8  102.2   93.8  551.9 v rebuffer1130/Y (INVx1_ASAP7_75t_R)
       1   2.2   59.6   50.1  603.8 ^ rebuffer1131/Y (INVx1_ASAP7_75t_R)
       1  10.6   43.0   36.8  641.3 ^ output5208/Y (BUFx3_ASAP7_75t_SL)
                                643.5   data arrival time

In both layouts the register sits in the command generator at y = 6 to 8 um,
beside the DFI pins, and its pin is on the north edge at y = 96 um. The
``rebuffer`` cells are already in the placed database of each build, so
timing-driven global placement put them there. In r06 it put one ``BUFx3``
10 um above the register. In r11 it put two ``INVx1`` cells 48 um and 76 um
above it, and the synthesized ``INVx1`` drives the first 48 um alone, at a
slew of 183 ps. The same pairs sit on ``dp_issue_col[3:0]``, ``dp_issue_rank``
and ``dp_issue_ap``, where r06 had one ``BUFx3`` or, on ``dp_issue_rank``,
none. Repair leaves them, because these outputs have over 350 ps of slack.

=====================================  ========  ========
``dp_issue_col[4]``, SS                r06       r11
=====================================  ========  ========
clock at the register                  241.9 ps  258.5 ps
register, clock to ``QN``              94.8 ps   95.8 ps
synthesized ``INVx1`` and its wire     35.8 ps   103.8 ps
placement repeaters and wires          76.9 ps   146.4 ps
port buffer and pin                    41.1 ps   39.0 ps
clock to output                        490.5 ps  643.5 ps
``clk`` mean register arrival          221.9 ps  234.7 ps
=====================================  ========  ========

Of the 153 ps, 136 ps are in the data path and 17 ps in the clock. No fix was
made, since the output meets its budget. The cause is recorded in
*Macrame-MSCH integration notes* (Issue bus).

Clock report
------------

``make clock-report`` is new (``scripts/clock_report.tcl``, target in
``tools/clock.mk``). It loads the database at SS, FF and TT with the same
extraction at each, and judges the figures against the bars of
*Macrame-MSCH specification* (Clock report). The run on the 1.0 layout took
about three minutes and passed::

  clock report: clk has 8830 register clock pins
  clock report: cfg_clk has 567 register clock pins
  clock report: 181 nets on the rule clock_trunk
  clock report: scan_en tree of 551 nets and 9545 loads
  CLOCK PASS: 27 figures within their bars

=====================================  ======================  ======================  ======================  ========
figure                                 SS                      FF                      TT                      bar
=====================================  ======================  ======================  ======================  ========
``clk`` arrival, min / mean / max      222.2 / 234.7 / 243.9   134.4 / 144.0 / 152.3   166.9 / 176.4 / 183.7   300
``clk`` spread                         21.7                    17.9                    16.8                    30
``clk`` slew at a register             46.4                    28.4                    33.4                    320, 60
``cfg_clk`` arrival, min / mean / max  242.4 / 245.4 / 249.5   146.1 / 149.4 / 153.3   180.9 / 183.8 / 187.5   300
``cfg_clk`` spread                     7.0                     7.2                     6.6                     30
``cfg_clk`` slew at a register         39.9                    24.4                    29.4                    320, 60
clock trunk slew                       73.4                    44.4                    52.9                    320
``scan_en`` delay to the latest load   547.8                   267.9                   364.1                   6,835
``scan_en`` tree slew                  174.7                   91.6                    118.6                   320
=====================================  ======================  ======================  ======================  ========

Figures are in ps, and the 60 ps bar is that of TT. Against the figures of
r08, which its record took the same way except where noted:

=========================================  ===================  ===================
figure, SS / FF                            r08                  r11, this run
=========================================  ===================  ===================
``clk`` mean register arrival              226.9 / 139.3 ps     234.7 / 144.0 ps
``cfg_clk`` mean register arrival          231.2 / 141.6 ps     245.4 / 149.4 ps
worst clock slew at a sink                 45.6 / 28.3 ps       46.4 / 28.4 ps
worst clock slew inside the trunk          62.3 / 47.3 ps       73.4 / 44.4 ps
trunk nets on ``clock_trunk``              173                  181
``scan_en`` delay, pin to latest load      486 / 239 ps         547.8 / 267.9 ps
``scan_en`` worst slew in the tree         157.6 / 94.7 ps      174.7 / 91.6 ps
=========================================  ===================  ===================

The ``scan_en`` figures of r08 come from sign-off's extraction, and its delay
was not recorded with its method, so only the slews compare closely. The
worst trunk slew at SS is now at ``clkbuf_leaf_0__010032_/A``, the leaf
buffer behind the head clock gate of ingress port 5 (``ICGx5p33DC``), which
drives 16 fF of wire. The mean arrivals agree with ``mean_clock_arrival`` of
the same session, and sign-off's extraction reads 2.1 ps later for ``clk``
(236.8 ps) and gives 20.4 ps of spread at SS against 21.7 ps here.

The bad case (``make clock-report-case``) swapped ``clkbuf_1_0_0_clk``, the
buffer below the ``clk`` root, from ``BUFx12f_ASAP7_75t_L`` to
``HB1xp67_ASAP7_75t_R`` in a copy of the database. The report failed as the
case expects::

  MISS slow: clk insertion min / mean / max 526.5 / 538.6 / 547.0 ps, bar 300 ps, at u_cmd_queue.hit_urgent[14]$_SDFFE_PP0P_/CLK
  MISS typical: clk insertion min / mean / max 349.8 / 359.5 / 367.1 ps, bar 300 ps, at u_cmd_queue.hit_entry[146]$_SDFFE_PP0P_/CLK
  MISS slow: clock trunk slew 666.1 ps, bar 320 ps, at clkbuf_2_3__f_clk/A on clknet_1_0_0_clk
  MISS typical: clock trunk slew 423.2 ps, bar 320 ps, at clkbuf_2_3__f_clk/A on clknet_1_0_0_clk

A ``BUFx2_ASAP7_75t_R`` in the same place left the net at 230.3 ps at SS,
inside Liberty's 320 ps, and only the arrival bar failed (345.1 ps at SS). A
report with an empty parasitics file stops at its inputs with ``clock report:
FAIL``.

What failed or stays open
-------------------------

* The trunk's Liberty bar is loose, as the ``BUFx2`` trial shows. The
  arrival and spread bars are the ones that guard the tree.
* No bar holds the ``cfg_clk`` mean to that of ``clk``. The two lie 10.7 ps
  apart at SS in this extraction and 8.5 ps in sign-off's, against the 8 ps
  that the clock tree stage aims at.
* The report was run on the 1.0 layout only. ``make clock-report`` with
  ``CLOCK_DB`` set to the 1.1 database runs it there.
* The issue bus path was read at SS only. The early arrival, which the views
  check gives at FF, was not traced.
