# SPARE CELLS OF RELEASE 3.0
# The 2.1 plan, placed again from the 3.0 netlist. The TIMING reset values are in the RTL now, so the
# extras beside the TIMING registers are left out.
source g7500/flow/spare_plan.tcl
set spare_timing_bits {}
