Macrame-MSCH LPDDR5X-7500 interface
===================================

The LPDDR5X-7500 grade (release 2.0) is release 1.1 of Macrame-MSCH with
its core clock at 937.5 MHz. Ports, pins, registers, reset values and every
rule of the interface note (doc/interface.rst) hold as written for release
1.1. This note gives only what differs, and the note's cycle counts are
cycles of the faster clock.

Clocks
------

=============  ==========  ========  ========================================
clock          period      rate      source
=============  ==========  ========  ========================================
``clk``        1.0666 ns   937.5     core clock of the channel
                           MHz
``cfg_clk``    2.1332 ns   468.75    divided by two from the source of
                           MHz       ``clk`` outside the block, rising with
                                     every second ``clk`` edge
scan shift     10 ns       100 MHz   both clock pins, from the tester
=============  ==========  ========  ========================================

One decision is made per cycle and a column command goes out every second
cycle on row hits, which carries the 15.0 GB/s of a x16 LPDDR5X-7500
channel. A request on an idle channel reaches its ACT within 10 cycles, as
in release 1.0.

Port timing
-----------

Each port budget keeps its share of its clock's period. Budgets count from
the mean clock arrival at the registers, as for release 1.0.

==================  ======================  =================
interface           outside the block       share of period
==================  ======================  =================
NoC input           469.4 ps                44% of ``clk``
NoC output          426.7 ps                40% of ``clk``
issue bus output    384.0 ps                36% of ``clk``
DFI input           512.0 ps                48% of ``clk``
DFI output          533.3 ps                50% of ``clk``
AXI4-Lite in, out   938.7 ps                44% of ``cfg_clk``
==================  ======================  =================

Timing registers
----------------

TIMING0 to TIMING5 reset to the same values as in release 1.1. Those values
count 1.25 ns cycles and are the slowest legal values for LPDDR5X-6400, so
at 1.0666 ns every field that stands for a time is too short for a
LPDDR5X-7500 part. For example:

==========  =====  ==================  ===========  ======================
field       reset  time at 1.25 ns     at 1.0666    cycles the time needs
                                       ns           at 1.0666 ns
==========  =====  ==================  ===========  ======================
tRFCpb      224    280 ns              238.9 ns     263
tpbR2pbR    72     90 ns               76.8 ns      85
tpbR2act    6      7.5 ns              6.4 ns       8
==========  =====  ==================  ===========  ======================

Software must therefore write TIMING0 to TIMING5 with the values of the
part, in cycles of 1.0666 ns and rounded up, before it sets CTRL.enable.
The block takes the registers as written and does not check them. The
REFRESH default of 97 cycles refreshes more often than tREFI needs at this
clock, which is legal but costs bandwidth, so it should be written too.

The registers keep their values through a reset of the core alone, so reset
recovery waits out tRAS, tWR and tRFCpb at the part's values. After both
resets together they are back at their LPDDR5X-6400 values and must be
written again before CTRL.enable is set.
