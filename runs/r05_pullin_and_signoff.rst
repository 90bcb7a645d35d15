Refresh pull-in fix and the sign-off of the frozen RTL
======================================================

A randomized idle run (``+test=idle +seed=6``) broke the 10-cycle bound. A
port 4 request was accepted on an idle channel at cycle 4815, and pulled-in
REFpb commands to pair 7 of both ranks reached DFI at 4818 and 4819. They
were granted one and two cycles after the accepting edge, so the request's
ACT-1 came 228 cycles after acceptance. The pull-in condition came from the
registered idle state, which follows an acceptance two edges late.

The refresh unit now holds pull-ins off with a flop fed from the port
handshakes and the ports' busy state, from the first cycle after the
accepting edge. Refreshes that are owed (debt of 1 or more) are not held. The
interface states the one case left: a pull-in granted at the accepting edge
itself reaches DFI at most two cycles after the acceptance. All eleven runs
pass on seeds 1 to 8, and the idle run on seeds 1 to 12.

The peak workload was also made heavier at the same time: all eight ports
saturated with one- and two-burst requests, 80% row reuse and refresh
running, with the queue holding at least 46 of its 48 entries. Power is taken
over its saturated window (1.3 to 20.2 us).

The whole sign-off of commit 9cf51d6 gives SIGNOFF PASS, and its figures are
recorded in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS macrame_msch: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             commit ce2aa65      commit 9cf51d6
=================================  ==================  ==================
synthesized cells                  50,556              51,250
placed cells                       59,991              60,653
die                                192.24 x 96.12 um   192.78 x 96.39 um
setup slack, func SS               +72.3 ps            +55.9 ps
hold slack, FF                     +7.7 ps             +8.4 ps
clock skew / port skew             21 / 9 ps           27 / 13 ps
power at the peak workload         31.5 mW             33.3 mW
IR drop at that power (limit 2.4%) 2.04%               2.25%
mutants caught, all / control      26/30, 17/20        29/30, 19/20
coverage, lines / branches         99.6 / 97.9%       99.6 / 97.9%
own IR at 1.25x, VDD, case a / b   2.76 / 2.73%        3.18 / 2.84%
=================================  ==================  ==================

The worst setup path at SS now runs from an ingress rate register to its
token bucket (``g_ingress[6]``, +55.9 ps).

The own IR check fails at 1.25 times power when each SRAM counts its Liberty
power plus ``macro_mw`` (case a): 3.18% on VDD against 3%, at the north-west
ingress SRAM, some 56 um from the nearest VDD bumps. The heavier workload
raised the busier SRAMs (RAM A and B at 1.41 mW by their Liberty, 3.27 mW with
``macro_mw``). With each SRAM at exactly 2.0 mW (case b) the drop is 2.84%.
The sign-off drop at the workload's own power, 2.25%, scales to 2.81%, since
the project's solver reads about 8% above sign-off's (each landing fed as a
point, the platform's wire resistances). The miss stands in
``signoff/pending``. The grid was designed before timing closure and is not
changed after it, so a fix goes back to the floorplan and the feed of the
north corners, checked there with the workload's power map.

Two mutants still survive: a stuck ``valid & ~done`` term of the queue's
promotion (``msch_cmd_queue.sv`` line 419) and one invalidation bit of a miss
candidate (line 754).
