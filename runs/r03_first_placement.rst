First floorplan and placement
=============================

The floorplan and placement scripts ran on the first whole netlist (QUEUE_DEPTH
64, 55,019 cells) at 8 threads. The die was sized by query from the netlist's
Liberty area (9,828.8 um2, the ten SRAMs at 229.3 um2 each included) at 52%
utilization, 2:1.

=====================================  ===========================
item                                   result
=====================================  ===========================
die                                    198.18 x 99.09 um
core                                   196.02 x 96.93 um, 359 rows
starting utilization                   51.73%
utilization after placement            58%
worst setup slack at placement, SS     +63.1 ps, TNS 0
bare-grid IR at 1.25 x 60 mW, VDD      10.20 mV, 1.46%
bare-grid IR at 1.25 x 60 mW, VSS      10.74 mV, 1.53%
floorplan rules (check_floorplan.py)   0 failed
run time                               floorplan 2 s, place 33 s
=====================================  ===========================

The worst paths at placement (SS, 5% OCV, 40 ps uncertainty, ideal clocks)::

  noc_npu_req_data[49] -> g_ingress[5].in_word[62]      +63.1 ps
  csr rate register -> g_ingress[4].bucket[17]          +63.5 ps
  grant loop -> u_select.g_valid                        +67.0 ps

The first path was the deadline stamp addition in front of the input
register. The ingress now adds the stamp behind the input register, from the
time base captured at acceptance, and registers the regulator settings in the
port. Placement seeds 2 and 3 gave -3.5 and +36 ps, so the seed alone moves
the result by some 65 ps on this netlist.

The bare-grid check loads the core uniformly and feeds the grid at the bumps
of flow/bumps.csv on M9, with M8 and M9 at their extraction resistance. With
M8 and M9 made ideal the drop below M8 reads 0.81% (VDD) and 0.78% (VSS).
At 1.25 times power the split of the specification allows 1.5% on M8 and M9
and 1.5% below them, against about 0.7% and 0.8% measured.

Not checked at this stage: DRC of the M8 and M9 straps and landing cuts,
routing, the clock tree, hold and IR with workload power.
