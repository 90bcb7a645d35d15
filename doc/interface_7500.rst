Macrame-MSCH LPDDR5X-7500 interface
===================================

The LPDDR5X-7500 grade (release 2.0) is release 1.1 of Macrame-MSCH with
its core clock at 937.5 MHz. Ports, pins, registers, reset values and every
rule of the interface note (doc/interface.rst) hold as written for release
1.1. Releases 2.1 and 2.2 keep them, except that release 2.2 resets TIMING0
to TIMING5 to a LPDDR5X-7500 part's values. Release 3.0 has release 2.2's
interface exactly, its reset values included. Release 3.1 has release 3.0's
reset values and the interface note's rules as release 1.2 has them (the
nine mends). Release 3.2, the grade's current release, has the same reset
values and the rules as release 1.3 has them, whose auto-precharge hold
keeps only the last burst of a request back (Auto-precharge). This note
gives only what differs, and the note's cycle counts are cycles of the
faster clock.

At this grade's reset values (tWR 46, tRTP 10, tCCD_L 4, tWCKIDLE 38,
tWCKSYNC 8) the cost bound of the interface note's Auto-precharge section is
43 cycles for WR16, set by the WCK restart (38 + 1 + 8), and 6 for RD16.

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

In releases 2.0 and 2.1, TIMING0 to TIMING5 reset to the same values as in
release 1.1; releases 2.2 to 3.2 reset them to the values of a LPDDR5X-7500
part (see "Reset values of release 2.2" below). The release 1.1 values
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

The registers keep their values through a reset of the core alone. After
both resets together they are back at their LPDDR5X-6400 values and must be
written again before CTRL.enable is set.

Reset values of release 2.2
---------------------------

Release 2.2 resets TIMING0 to TIMING5 to the values of a LPDDR5X-7500 part.
Each field that stands for a time is the release 1.1 value in 1.25 ns
cycles, taken as a time and divided by 1.0666 ns, rounded up. tCCD_S,
tCCD_L and tRTRS count clock cycles and keep their values. Only the joint
reset (``cfg_rst_n`` and ``rst_n`` asserted together) loads these values, as
before; a reset of either alone keeps what was written.

==========  ========  ==========  =========  ================  ============
register    field     bits        1.1, 2.0,  time at 1.25 ns   2.2 reset
                                  2.1 reset                    (cycles of
                                                               1.0666 ns)
==========  ========  ==========  =========  ================  ============
TIMING0     tRCD      [7:0]       15         18.75 ns          18
TIMING0     tRPpb     [15:8]      15         18.75 ns          18
TIMING0     tRAS      [23:16]     34         42.5 ns           40
TIMING0     tRC       [31:24]     48         60.0 ns           57
TIMING1     tRRD      [7:0]       4          5.0 ns            5
TIMING1     tFAW      [15:8]      16         20.0 ns           19
TIMING1     tCCD_S    [23:16]     2          cycles            2
TIMING1     tCCD_L    [31:24]     4          cycles            4
TIMING2     tWTR_S    [7:0]       16         20.0 ns           19
TIMING2     tWTR_L    [15:8]      21         26.25 ns          25
TIMING2     tRTW      [23:16]     12         15.0 ns           15
TIMING2     tWR       [31:24]     39         48.75 ns          46
TIMING3     tRTP      [7:0]       8          10.0 ns           10
TIMING3     tpbR2act  [15:8]      6          7.5 ns            8
TIMING3     tpbR2pbR  [23:16]     72         90.0 ns           85
TIMING3     tRPab     [31:24]     17         21.25 ns          20
TIMING4     tRFCpb    [8:0]       224        280.0 ns          263
TIMING4     tWCKSYNC  [23:16]     6          7.5 ns            8
TIMING4     tWCKIDLE  [31:24]     32         40.0 ns           38
TIMING5     tRTRS     [7:0]       4          cycles            4
==========  ========  ==========  =========  ================  ============

The words that software reads after the joint reset:

==========  =======  ==============  ==============
register    address  2.0, 2.1        2.2 to 3.2
==========  =======  ==============  ==============
TIMING0     0x010    0x3022_0F0F     0x3928_1212
TIMING1     0x014    0x0402_1004     0x0402_1305
TIMING2     0x018    0x270C_1510     0x2E0F_1913
TIMING3     0x01C    0x1148_0608     0x1455_080A
TIMING4     0x020    0x2006_00E0     0x2608_0107
TIMING5     0x024    0x0000_0004     0x0000_0004
==========  =======  ==============  ==============

What software sees on each release of the grade:

- Releases 2.0 and 2.1: after the joint reset the registers hold the
  LPDDR5X-6400 values above. Software must write all six before it sets
  CTRL.enable.
- Releases 2.2 to 3.2: after the joint reset the registers hold the
  LPDDR5X-7500 values, and traffic may start without a TIMING write. A part
  whose data sheet needs longer times is written as before.
- On every release, software that writes the six registers before enabling
  the channel works unchanged, and the written values are kept through a
  reset of either domain alone.
