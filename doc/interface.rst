Macrame-MSCH interface
======================

Macrame-MSCH schedules the commands of one LPDDR5X-6400 x16 channel with two
ranks of 16 banks. It takes 64-bit requests from eight NoC ports, issues one
DRAM command per 800 MHz cycle to the PHY over DFI at a 1:1 clock ratio, tells
the data path of every column command on the issue bus, and returns a
completion tag to each port when its request has been issued in full. This
note defines everything that is visible at the ports and registers. It is the
document the testbench is written from.

All cycle counts are cycles of ``clk`` (1.25 ns) unless a register says
otherwise. "Edge k" is the k-th rising edge of ``clk``. The LPDDR5X-7500
grade (release 2.0) runs ``clk`` at 1.0666 ns and differs from release 1.1
only as *Macrame-MSCH LPDDR5X-7500 interface* says.

Ports
-----

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ==============================================
port               dir   bits   function
=================  ====  =====  ==============================================
``clk``            in    1      core clock, 800 MHz
``cfg_clk``        in    1      configuration clock, 400 MHz, rising edges on
                                every second ``clk`` rising edge
``rst_n``          in    1      core reset, active low
``cfg_rst_n``      in    1      configuration reset, active low
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode, bypasses the reset synchronizers
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs (low until chains are
                                stitched)
=================  ====  =====  ==============================================

In functional use ``scan_en`` and ``test_mode`` are held low. The rising edges
of ``clk`` and ``cfg_clk`` must meet at the block's clock ports within 30 ps.
This skew is added to the uncertainty of every path between the two clocks.

NoC request ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are eight ports, ``<p>`` being, in index order, 0 ``disp``, 1 ``cam``,
2 ``gpu``, 3 ``cpu``, 4 ``vid``, 5 ``npu``, 6 ``dsp`` and 7 ``sys``.

=========================  ====  =====  =======================================
port                       dir   bits   function
=========================  ====  =====  =======================================
``noc_<p>_req_valid``      in    1      request valid
``noc_<p>_req_ready``      out   1      request ready
``noc_<p>_req_data``       in    64     request word
``noc_<p>_cpl_valid``      out   1      completion valid, one cycle
``noc_<p>_cpl_tag``        out   12     ID of the completed request
=========================  ====  =====  =======================================

A request is accepted at a rising edge of ``clk`` where both valid and ready
are high. Ready does not depend combinationally on valid. A completion has no
ready, because the NoC always accepts it. ``noc_<p>_cpl_valid`` is high in
the DFI cycle of the request's last RD16 or WR16. ``noc_<p>_cpl_tag`` is
meaningful only in a cycle in which ``noc_<p>_cpl_valid`` is high.

Issue bus (north edge, between ports 3 and 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==========================================
port                   dir   bits   function
=====================  ====  =====  ==========================================
``dp_issue_valid``     out   1      a column command is on DFI in this cycle
``dp_issue_write``     out   1      1 for WR16, 0 for RD16
``dp_issue_port``      out   3      port index of the request
``dp_issue_id``        out   12     ID of the request
``dp_issue_rank``      out   1      rank
``dp_issue_bank``      out   4      bank (bank group in bits 3:2)
``dp_issue_row``       out   17     row
``dp_issue_col``       out   6      burst address within the page
``dp_issue_last``      out   1      last burst of the request
``dp_issue_ap``        out   1      the command carries auto-precharge
=====================  ====  =====  ==========================================

The issue bus has 47 pins. ``dp_issue_valid`` is high in exactly the cycles in
which ``dfi_address`` carries RD16 or WR16, and the other fields describe that
command.

DFI (south edge)
~~~~~~~~~~~~~~~~

=======================  ====  =====  ========================================
port                     dir   bits   function
=======================  ====  =====  ========================================
``dfi_address``          out   14     command word: bits 6:0 the rising half,
                                      bits 13:7 the falling half of CA
``dfi_cs``               out   2      chip select per rank, active high; both
                                      low is a deselect
``dfi_wck_en``           out   2      WCK running per rank, as tracked
``dfi_init_start``       out   1      start PHY and DRAM initialization
``dfi_init_complete``    in    1      initialization done
``dfi_phyupd_req``       in    1      PHY update request
``dfi_phyupd_type``      in    2      PHY update type (not used)
``dfi_phyupd_ack``       out   1      PHY update acknowledge
=======================  ====  =====  ========================================

All DFI outputs come straight from registers. With ``dfi_cs`` low the value of
``dfi_address`` carries no meaning, and the block drives it to zero.

Command word
^^^^^^^^^^^^

``R`` is ``dfi_address[6:0]`` and ``F`` is ``dfi_address[13:7]``. Exactly one
bit of ``dfi_cs`` is high with every command. ``b`` is the 4-bit bank, ``c``
the 6-bit burst address and ``r`` the 17-bit row.

==========  ========  ==============================  =======================
command     R[2:0]    R[6:3]                          F[6:0]
==========  ========  ==============================  =======================
ACT-1       ``111``   ``r[16:13]``                    ``{r[12:10], b}``
ACT-2       ``011``   ``r[9:6]``                      ``{1'b0, r[5:0]}``
RD16        ``100``   ``{c[5:3], ap}``                ``{c[2:0], b}``
WR16        ``110``   ``{c[5:3], ap}``                ``{c[2:0], b}``
CAS         ``001``   ``4'b0001`` (WCK sync)          ``7'b0``
PRE         ``000``   ``4'b0001``                     ``{3'b0, b}``
PREab       ``000``   ``4'b0011``                     ``7'b0``
REFpb       ``000``   ``4'b0100``                     ``{4'b0, b[2:0]}``
==========  ========  ==============================  =======================

ACT-2 always follows its ACT-1 in the next cycle, to the same rank, and no
other command is sent in that cycle. REFpb refreshes the bank pair ``b[2:0]``
and ``b[2:0] + 8``. ``ap`` set on RD16 or WR16 closes the bank after the
burst.

``dfi_wck_en[k]`` is high while the block tracks WCK of rank ``k`` as
running (see WCK below).

AXI4-Lite (west edge)
~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``cfg_clk``. It has a 12-bit byte address, 32-bit data and
the five channels of AXI4-Lite: ``axil_awaddr[11:0]``, ``axil_awprot[2:0]``,
``axil_awvalid``, ``axil_awready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_bresp[1:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_araddr[11:0]``,
``axil_arprot[2:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and
``axil_rready``, 112 pins in all. The protection bits are ignored. The slave
handles one write and one read at a time. Byte strobes are honoured. A
register address that is not in the map answers DECERR (``2'b11``), reads as
zero and ignores writes. Read-only registers ignore writes and answer OKAY.

Pin count
~~~~~~~~~

==========================  =====
group                       pins
==========================  =====
NoC ports                   632
issue bus                   47
DFI                         24
AXI4-Lite                   112
clocks, resets, scan, test  38
total                       853
==========================  =====

Request word
------------

=========  =======  ==========================================================
field      bits     use
=========  =======  ==========================================================
column     5:0      burst address within the 2 KB page (32-byte bursts)
bank       9:6      bank group in bits 9:8, bank in bits 7:6
rank       10       rank (chip select)
row        27:11    row
write      28       1 for a write
id         40:29    returned as the completion tag
length     44:41    bursts minus one (1 to 16 bursts)
class      46:45    priority class, 3 highest
budget     62:47    latency budget in cycles from acceptance
precharge  63       close the row after the last burst
=========  =======  ==========================================================

Both ranks and all 16 banks always exist, so no rank or bank value is out of
range. A request whose bursts would cross the end of the page
(``column + length > 63``) is clipped: its bursts stop at column 63, it
completes as usual, and the CLIP counter counts it.

Deadline stamp
~~~~~~~~~~~~~~

The scheduler keeps a 16-bit time base ``now4`` that counts in units of four
cycles. It is cleared by the core reset. When a request is accepted, its
budget is replaced by the stamp ``now4 + budget[15:2]`` (modulo 2^16), and the
FIFO and queue hold the stamp. The slack of an entry is ``stamp - now4``
(modulo 2^16). Because no legal budget gives a slack above 16383, a slack
above 16383 means that the deadline has passed. A display or camera entry is
urgent when its slack is zero or above 16383. In release 1.1 the entries of
every port set in URGENT_PORTS can become urgent in the same way, and no other
entry can (Registers). An entry's urgent bit is set at queue entry if the
deadline has already passed, and is then held until the entry leaves. No time
base crosses a port, so a core reset alone changes no stamp's meaning for the
NoC.

Normal operation
----------------

Request path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a 64-entry request FIFO, and the command queue has 48 entries.
The queue depth was set from the first cell count (see the specification,
Sizing). The queue fills to all 48 entries, so the occupancy in STATUS reads
up to 48. ``noc_<p>_req_ready`` is high while
the FIFO has room and the core is out of reset. A port's requests enter the
command queue in acceptance order. One request per cycle moves from the
FIFO heads into the queue, chosen by the port arbiter. A head waits while its
bandwidth regulator holds it (see Bandwidth regulator).

On an idle channel a request accepted at edge k has its ACT-1 on DFI in the
cycle after edge k+8, that is within 10 cycles of acceptance. The channel is
idle when reset recovery has ended (STATUS[1] low), no port holds a request,
the queue is empty, no refresh is in flight or owed, every bank is closed and every timer that delays an ACT has expired.
The bound does not hold for a request to a bank pair that is in tRFCpb,
nor for a bank whose row is open (its PRE comes first). No pulled-in REFpb
is granted from the cycle after a request port's handshake, so a request
meets a pulled-in refresh only if that REFpb was granted at the accepting
edge itself, that is on DFI at most two cycles after the acceptance.

Idle precharge
~~~~~~~~~~~~~~

Once no port holds a request and the queue is empty, the block precharges
every open bank as its timers allow (PRE per bank). So the channel returns to
the idle state by itself after traffic stops.

No idle PRE is granted after the accepting edge of a request until the
ports and the queue are empty again. A PRE granted at the accepting edge
itself can still close the row that the request hits. That request then
waits out tRPpb and takes an ACT before its column, and no other rule
changes.

Command selection
~~~~~~~~~~~~~~~~~

One command is granted per cycle among the legal ones. The key, highest
first:

1. a refresh at its postponement limit;
2. urgency (an entry whose deadline has passed, see Deadline stamp, or an
   entry made urgent by its age, see Aging);
3. age past the entry's class threshold (AGING register);
4. the entry's class;
5. row hit (a column command to the open row) over row miss;
6. the same direction as the last column command (read or write batching).

Round robin breaks ties.

A row miss in a bank whose open row still has a queued hit waits until the
hits are served, unless a refresh at its limit needs that bank, or:

* it is urgent and none of the hits is urgent;
* it is aged, as urgent as the hits, none of the hits is aged, and the row
  has served the last burst of one request since its ACT.

So a row opened by an ACT is closed again before its first request's last
burst only by an urgent miss or a refresh at its limit. An aged miss behind
an aged hit chain that keeps growing is served once aging makes it urgent
(see Aging). For the row-miss rule a request counts as queued
from the second cycle after it enters the queue, because its row-hit bit is
linked one cycle after the write. While a refresh at its limit is pending, no
ACT and no column command goes to its bank pair.

Ordering
~~~~~~~~

Wherever two requests meet on one address or resource, the outcome is:

=================================  ===========================================
case                               outcome
=================================  ===========================================
same rank, bank and row            issued in queue order, reads and writes
                                   alike; a read sees every earlier write of
                                   the queue to its row and column
bursts of one request              issued in order of column, first to last
same bank, different rows          order free
same port and ID outstanding       not allowed; an initiator keeps IDs unique
                                   per port. If broken, tags still return once
                                   per request, in issue order
completions of one port            in issue order, not acceptance order
two ports, same cycle              the port arbiter picks; queue order follows
refresh against traffic            traffic first until the refresh reaches
                                   its limit; then the refresh first
configuration write in traffic     takes effect for commands granted from the
                                   eighth ``clk`` cycle after the write
                                   response; a rule from command A to command
                                   B uses the value in effect when A was
                                   granted
write to URGENT_PORTS against a    release 1.1. A request accepted at a
port's requests                    ``clk`` edge after the one at which the
                                   write response is taken (``axil_bvalid``
                                   and ``axil_bready`` high) gets the new bit
                                   of its port. One accepted earlier, or at
                                   that edge, gets the old or the new bit
=================================  ===========================================

Queue order is the order in which requests enter the command queue. A port's
requests enter in acceptance order.

Auto-precharge
~~~~~~~~~~~~~~

A request's last burst carries auto-precharge when its precharge bit is set
and no other valid queue entry hits the same row when the burst is granted.
Auto-precharge implies a PRE to the bank tWR after a WR16 and tRTP after a
RD16.

The last burst of a request that may end with auto-precharge (precharge bit
set, and no younger queued request to the same row) is held until its bank
could take a PRE, that is until tRAS from the bank's ACT, tWR from its last
WR16 and tRTP from its last RD16 have passed, so its implied PRE meets all
three. The request's other bursts go as they would without the bit. A
request to the same row queued while the last burst is held takes the
auto-precharge from it, and the held burst still waits until its bank could
take a PRE. If the burst is held until tWCKIDLE or more cycles after the
previous column command to the rank, WCK stops, and the burst then also
waits for a new CAS, granted tWCKIDLE + 1 cycles after the previous column
command to the rank, and tWCKSYNC after it. The auto-precharge counts as a
PRE at the cycle of its implied PRE, and the next ACT to the bank waits
tWR + tRPpb after a WR16 or tRTP + tRPpb after a RD16.

The cost of the hold, for a request of two or more bursts going tCCD_L apart
on an otherwise idle channel, once tRAS from its ACT has passed by its
second-to-last burst: the last burst comes at most T - tCCD_L cycles later
with the precharge bit than without it. The hold lasts H cycles from the
second-to-last burst, H being the larger of t and 4, and t being tWR after
WR16 bursts and tRTP after RD16 bursts. T is H where H is below tWCKIDLE,
and otherwise the larger of H and tWCKIDLE + 1 + tWCKSYNC, a tWCKSYNC of 0
counting as 1 (one command per cycle). At the reset values that is 35
cycles for WR16 and 4 for RD16.

Refresh
~~~~~~~

Each rank owes one REFpb for every tREFIpb cycles. The block keeps a refresh
debt per rank, increased every tREFIpb cycles and decreased by each REFpb to
that rank, and refreshes bank pairs 0 to 7 of a rank in rotation. A REFpb
needs both banks of its pair closed.

* With a debt of 1 or more, a REFpb is issued when its pair has no queued
  request.
* A debt at the postponement limit makes the refresh urgent (first in the
  key). Its pair is then closed by PRE if needed, whatever hits are queued.
* With no port holding a request and the queue empty, refresh is pulled in
  down to a debt of minus the pull-in limit.

The debt never exceeds the postponement limit plus one, and never falls
below minus the pull-in limit, except that with a postponement limit of 0 the
debt can reach -1. With CTRL.refresh_en low, no REFpb is issued
and the debt still counts.

WCK
~~~

WCK of a rank is stopped at reset. A CAS (WCK sync) to a rank starts it,
and a column command to that rank is legal from tWCKSYNC cycles after the
CAS. Once a CAS is granted, WCK keeps running at least until the first
column command to that rank has been sent, whatever tWCKSYNC and tWCKIDLE
are, so the column that the CAS was granted for always goes out. After that
WCK stops tWCKIDLE cycles after the last column command to the rank.
``dfi_wck_en[k]`` is high from the CAS until WCK stops.

Timing rules
~~~~~~~~~~~~

Every rule counts whole cycles between the DFI cycles of two commands, which
equals the distance between their grants. An ACT is timed from its ACT-1.

=====================================  ============  ========================
from, to                               scope         at least
=====================================  ============  ========================
ACT, RD16 or WR16                      bank          tRCD
ACT, PRE                               bank          tRAS
PRE, ACT                               bank          tRPpb
PREab, ACT                             rank          tRPab
ACT, ACT                               bank          tRC
ACT, ACT                               rank          tRRD
five ACTs                              rank          more than tFAW from the
                                                     first to the fifth
column, column, same bank group        rank          tCCD_L
column, column, other bank group       rank          tCCD_S
column, column                         other rank    tRTRS
WR16, RD16, same bank group            rank          tWTR_L
WR16, RD16, other bank group           rank          tWTR_S
RD16, WR16                             channel       tRTW
WR16, PRE                              bank          tWR
RD16, PRE                              bank          tRTP
WR16 with ap, ACT                      bank          tWR + tRPpb
RD16 with ap, ACT                      bank          tRTP + tRPpb
PRE, REFpb to its pair                 bank pair     tRPpb
PREab, REFpb                           rank          tRPab
REFpb, ACT to its pair                 bank pair     tRFCpb
REFpb, REFpb to its pair               bank pair     tRFCpb
REFpb, REFpb                           rank          tpbR2pbR
REFpb, ACT to another pair             rank          tpbR2act
CAS, column                            rank          tWCKSYNC
=====================================  ============  ========================

A column command needs its bank open on the right row and WCK running for
its rank. PREab needs every bank of the rank past tRAS from its last ACT, tWR
from its last WR16 and tRTP from its last RD16, auto-precharged banks
included. An auto-precharge counts as a PRE at the cycle given under
Auto-precharge (tWR after a WR16, tRTP after a RD16), also for the PRE to
REFpb rule. The two auto-precharge sums are kept in full, up to 510 cycles.
Only one command goes out per cycle on the channel, and ACT-2 takes the
cycle after ACT-1.

Registers
---------

All registers are 32 bits wide at word addresses. Reset values are the
power-on defaults. Fields not listed read as zero.

=======  ============  ====  ===================================================
address  name          type  fields
=======  ============  ====  ===================================================
0x000    CTRL          RW    [0] enable (0), [1] refresh_en (1),
                             [2] init_start (0)
0x004    STATUS        RO    [0] dfi_init_complete, [1] reset recovery in
                             progress, [2] queue empty, [3] PHY update in
                             progress, [14:8] queue occupancy
0x010    TIMING0       RW    [7:0] tRCD (15), [15:8] tRPpb (15),
                             [23:16] tRAS (34), [31:24] tRC (48)
0x014    TIMING1       RW    [7:0] tRRD (4), [15:8] tFAW (16),
                             [23:16] tCCD_S (2), [31:24] tCCD_L (4)
0x018    TIMING2       RW    [7:0] tWTR_S (16), [15:8] tWTR_L (21),
                             [23:16] tRTW (12), [31:24] tWR (39)
0x01C    TIMING3       RW    [7:0] tRTP (8), [15:8] tpbR2act (6),
                             [23:16] tpbR2pbR (72), [31:24] tRPab (17)
0x020    TIMING4       RW    [8:0] tRFCpb (224), [23:16] tWCKSYNC (6),
                             [31:24] tWCKIDLE (32)
0x024    TIMING5       RW    [7:0] tRTRS (4)
0x028    REFRESH       RW    [15:0] tREFIpb (97), [19:16] postponement limit
                             (8), [23:20] pull-in limit (8)
0x030    PORT_CLASS    RW    [2p+1:2p] priority group of port p (0x169F)
0x034    GROUP_WEIGHT  RW    [8g+7:8g] grants in a row for group g (0x08080800)
0x038    GROUP_HOLD    RW    [7:0] cycles a group stays disabled (4)
0x040    REGULATOR0-7  RW    at 0x040 + 4p: [11:0] rate in 1/256 bursts per
                             cycle, [27:16] bucket depth in bursts, [31]
                             enable (all 0)
0x060    AGING         RW    [8c+7:8c] age threshold of class c in units of
                             16 cycles (0x10204080: class 3 16, class 2 32,
                             class 1 64, class 0 128)
0x064    URGENT_PORTS  RW    release 1.1. [7:0] bit p lets the deadlines of
                             port p make its entries urgent (0x03, display
                             and camera)
0x100    RD_COUNT      RO    RD16 commands issued
0x104    WR_COUNT      RO    WR16 commands issued
0x108    ACT_COUNT     RO    ACT commands issued
0x10C    REF_COUNT     RO    REFpb commands issued
0x110    CLIP_COUNT    RO    requests clipped at the page end, counted when
                             the request is accepted
=======  ============  ====  ===================================================

STATUS[3] is set from the cycle after ``dfi_phyupd_req`` rises, or at once
while grants are already stopped, until ``dfi_phyupd_ack`` falls.

The PORT_CLASS reset value puts the display and camera ports in group 3, the
CPU and video ports in group 2, the GPU, NPU and DSP ports in group 1 and the
system port in group 0.

URGENT_PORTS is added in release 1.1, and in release 1.0 its address answers
DECERR like any address outside the map. Its bits [31:8] read as zero and
ignore writes. Its reset value makes release 1.1 behave as release 1.0. The
bit of a request's port is taken when the request enters the command queue,
as the AGING threshold is, and the entry keeps it until it leaves, so a write
applies to later requests only. The rule at the ports is given in Ordering.

A TIMING field of 0 means no spacing. Only tCCD_S and tCCD_L have a lower
bound. They must be programmed to 2 or more, because a bank granted in one
cycle is not considered again in the next. The timing defaults are the
slowest legal values for LPDDR5X-6400 at a
1.25 ns cycle, with WL 9, RL 17 and BL16 in bank-group mode folded into the
command-to-command spacings (tWTR_S, tWTR_L, tRTW, tWR and tRTP count from
the command, not from the end of the data). The refresh default, 97 cycles,
is tREFI / 4 / 8, the shortest interval that any temperature needs.
tREFIpb must exceed tpbR2pbR, and eight times tREFIpb must exceed tRFCpb.
Otherwise no schedule gives one REFpb per interval, and refreshes are lost
once the debt reaches its limit. The counters are 32 bits, wrap, and are
cleared by the configuration reset.

Port arbitration
~~~~~~~~~~~~~~~~

The port arbiter follows the arbitration unit of the reference article on
DDR3 memory controllers ("Core Controller Module"). Each port's head belongs
to the priority group given by PORT_CLASS. The highest group with an eligible
head wins, and inside a group the ports take turns in round robin. Each
group counts its grants while a lower group holds an eligible head. When the
count of group g reaches GROUP_WEIGHT[g], the count clears and group g and
every group above it are barred for the next GROUP_HOLD cycles in which the
queue can take a request, so that the groups below g win in that time. A weight of 0 never bars the group. With the
defaults and every port saturated, each group below 3 therefore wins at
least GROUP_HOLD grants in every few hundred cycles.

Bandwidth regulator
~~~~~~~~~~~~~~~~~~~

Each port's regulator is a token bucket in 1/256 bursts. With the enable bit
set, it gains ``rate`` each cycle up to ``depth * 256``. A head request of
``n`` bursts is eligible while the bucket holds at least ``n * 256``, or
while the bucket is full. The bucket loses ``n * 256`` when the request wins
arbitration and can then fall below zero, so a head longer than the depth
passes at the regulator's rate. With the
enable bit clear the head is always eligible and the bucket stays full.
The write that sets the enable bit starts the bucket at the smaller of the
depths before and after it.

Aging
~~~~~

Each queue entry counts its age in units of 16 cycles from queue entry,
saturating at 255. The units are counted on a free-running tick, so the
first unit after queue entry lasts 1 to 16 cycles. It is aged once the
count reaches its class's AGING threshold. The threshold is taken when the
entry enters the queue, so a write to AGING applies only to entries that
enter after it takes effect. This is the aging of the reference article on
DDR3 memory controllers ("Command queue"), which promotes a low-priority
command after a programmable time.

An entry that has been aged for another 256 units (4,096 cycles) is made
urgent, one entry at a time. The next one is taken once the last has left
the queue, searching from the entry after it, so every such entry gets its
turn and no aged entry waits on aged entries of a higher class for good.
How aged and urgent entries rank is given in Command selection.

DFI handshakes
~~~~~~~~~~~~~~

``dfi_init_start`` follows CTRL.init_start. No command is sent before
``dfi_init_complete`` is high and CTRL.enable is set. Clearing CTRL.enable
stops new grants after any ACT pair in flight.

When ``dfi_phyupd_req`` rises, the block finishes any ACT pair, grants no
further command, and raises ``dfi_phyupd_ack`` no later than 4 cycles after
the last command on DFI. It holds the acknowledge while the request stays
high, drops it in the cycle after the request falls, and resumes granting
after that. A core reset drops the acknowledge, and if ``dfi_phyupd_req`` is
still high, the block raises it again after the release, before any command.
Timers and refresh debt keep counting during the update.

Resets
------

Each reset is synchronized by two flops of its own clock, for assertion and
for release alike, and all logic uses the synchronized reset. In
``test_mode`` the raw reset pins are used.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ingress FIFOs and the command queue are emptied, and no completion is
  returned for the requests that they held. The NoC initiators are reset with
  the core.
* ``noc_<p>_req_ready`` is low from the second ``clk`` edge after
  ``rst_n`` falls until reset is released. This is the edge at which the
  synchronized reset reaches the ingress logic, so no transfer is accepted
  while that logic is in reset.
* DFI sends deselects while the synchronized core reset acts, except that an
  ACT-2 whose ACT-1 is already on DFI is still sent in the next cycle. That
  ACT-2 is marked due in a flop that the core reset clears, and it is sent
  only while ``dfi_init_complete`` is high, so no ACT-2 goes out before the
  PHY is initialized, also at power-up with flops at random values.
* The configuration registers keep their values.
* After release, the ports accept requests from the first cycle in which the
  synchronized reset has ended: ``noc_<p>_req_ready`` is high from the second
  ``clk`` edge after ``rst_n`` rises.
* Commands wait for recovery. The block waits until 511 cycles have passed
  since the release, which no rule of the Timing rules table exceeds at any
  register value, and then sends PREab to rank 0 and then to rank 1.
  Recovery also waits for ``dfi_init_complete`` and CTRL.enable. Every
  timing rule therefore holds between a command granted before a core reset
  and one granted after it, at the value in effect when the first was
  granted, and a TIMING write during the wait cannot shorten the wait.
  STATUS[1] is high until recovery ends.
* The refresh debt of each rank starts at the postponement limit and can
  reach the limit plus one during the wait.
* Recovery runs after every release of the core reset, power-on included,
  so the first two commands after any core reset are PREab to rank 0 and
  PREab to rank 1.

Configuration reset alone (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The AXI4-Lite slave and its transfers in flight are reset, and the
  counters are cleared. ``axil_awready``, ``axil_wready`` and
  ``axil_arready`` are low while the reset lasts, and ``axil_bvalid`` and
  ``axil_rvalid`` are low.
* The registers that control the DRAM (CTRL, TIMING0 to TIMING5, REFRESH,
  PORT_CLASS, GROUP_WEIGHT, GROUP_HOLD, REGULATOR0 to REGULATOR7, AGING, and
  in release 1.1 URGENT_PORTS) keep their values, so traffic and refresh go
  on.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Every register returns to its power-on default. With CTRL.enable low no
command is sent. Both resets must be held low together for at least four
``cfg_clk`` cycles for the registers to see them together.

The registers take both synchronized resets low at a ``cfg_clk`` edge as a
joint reset, and the configuration synchronizer releases up to two
``cfg_clk`` edges after its pin. ``rst_n`` must therefore not be asserted
within two ``cfg_clk`` cycles after ``cfg_rst_n`` is released. Closer, the
registers can take the two as both resets together.

Scan
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. In shift
both clocks run at 100 MHz from the tester, ``test_mode`` bypasses the reset
synchronizers and ``scan_en`` holds every clock gate open. Flops clocked by
``clk`` and by ``cfg_clk`` are in separate chains.
