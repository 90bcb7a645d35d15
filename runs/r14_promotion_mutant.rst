Urgent promotion mutant caught by the urgency run
=================================================

Mutant 29 of the sign-off draw holds the term ``valid[e] & ~done[e]`` of
``promote_pending`` at 0 (``msch_cmd_queue.sv`` line 419). The draw places
it in the copy of entry 0 only, so the urgent bit of that entry never asks
for a rescan of its bank, and the bit reaches the bank's miss candidate
only when the sweep comes round. It survived in r09 and r11, because the
closed-bank case of the urgency run caught it only where the sweep was late
(``r09_review_findings.rst``, Urgent promotion).

Cause and fix
-------------

Two things let the mutant through. The display request went into whatever
entry was free, so it met the mutated copy only by chance, and the rescan
engine was idle in about half the cycles, so the sweep reached the bank
within the bound in most passes. The case now works as follows:

* The display request (class 0, budget 120) enters the empty queue while
  CTRL.enable is low, and class-3 misses to the other banks of rank 0 queue
  behind it. With tRRD 8 and tFAW 32 they take every ACT slot of the rank.
* About 60 cycles before its deadline five ports stream one-burst row hits
  to rank 1, which keep the engine busy in most cycles.
* The idle gap before each of the twelve passes grows by 5 cycles, modulo
  32, which moves the sweep's place at the deadline. The passes then cover
  the sweep's round rather than repeat one place.
* Every ACT slot of rank 0 is judged against the urgent-entry bound of 38
  cycles plus promotions, where the request's bank could take the ACT. The
  old case judged only the request's whole wait against one limit.

On the RTL the display request takes its ACT at most 6 cycles after its
deadline (deadline taken as acceptance plus budget plus 8) in seeds 1 to 6.
With the mutant, 2 to 7 of the twelve passes fail in the project's
simulator, and 4 in the sign-off command's own run of the mutant::

  ERROR cycle 30858: urgent port 0 ID 0x05c passed over by ACT r0 b11 42 cycles after its deadline

``make mutant-promotion`` applies the same bug from
``tests/mutants/queue_promotion_entry0.diff`` to a copy of the RTL and
passes only on this error. It gave::

  ERROR cycle 30995: urgent port 0 ID 0x05b passed over by ACT r0 b11 42 cycles after its deadline

Results
-------

The function group ran with ``--only bench,mutants`` on commit d6a8890
(before) and commit b9dd292 (after), on the 1.0 RTL.

=================================  ==================  ==================
figure                             commit d6a8890      commit b9dd292
=================================  ==================  ==================
mutants caught, all                29 of 30            30 of 30
mutants caught, control            19 of 20            19 of 20
surviving                          29 (promotion),     95 (clear of bank
                                   95 (clear of bank   16's miss register)
                                   16's miss register)
proved equivalent, control         92                  92
rtl_simulation_s, eleven runs      33.3                31.5
mutants check                      341 s               376 s
=================================  ==================  ==================

Rerun one at a time from the sign-off command's own build, the urgency run
took 5.3 to 5.6 s of CPU, against 5.1 to 5.8 s before, so the new case costs
about what the old one did. Other jobs shared the machine during both
sign-off runs and the reruns, and single runs vary by about a second.

What was not checked
--------------------

* The case catches the mutant in a share of its passes, not in all of
  them. The share depends on the sweep's place, which no port shows. Seeds
  1 to 6 each caught it at least twice in twelve passes.
* Survivor 95 is unchanged (``r09_review_findings.rst``).
* Coverage was not rerun.
