# SPARE CELLS OF RELEASE 2.1
# Read by the grade's flow only when it is told to build the tape-out base with spares.

# CLUSTER
# One cell of each kind that a fix uses, at the netlist's common drive (make g7500s-spare-mix).
set spare_cluster {
  inv   INVx1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_kinds {dff_clk clk dff_cfg cfg_clk}   ;# kind and clock port
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24                              ;# the scan enable tree's bound
set spare_two_input_kinds {nand2 nor2 and2 or2 xor2 nand2_slvt nor2_slvt}

# LATTICE
# A staggered lattice of pitch p leaves every point within p of a cluster's centre. The cluster
# spreads its cells up to 2.5 um from that centre, so 17 um keeps each kind within 20 um.
set spare_reach 20.0
set spare_lattice_pitch 17.5
set spare_lattice_offset 0.0
set spare_cfg_box {0 24 46 86}   ;# um, where release 2.0 placed the cfg_clk registers

# SLVT GATES
# The tight cones of release 2.0 end on these registers (setup slack under 75 ps in its final
# layout). Sites are placed after legalization within 9 um of each register, which leaves 1 um for
# the moves of the clock tree's repairs.
set spare_slvt_cells {nand2_slvt NAND2x2_ASAP7_75t_SL nor2_slvt NOR2x2_ASAP7_75t_SL}
set spare_slvt_reach 10.0
set spare_slvt_place_reach 9.0
set spare_slvt_regions {
  bucket  {g_ingress*.u_ingress.bucket* g_ingress*.u_ingress.head_eligible*}
  select  {u_select.*}
  tracker {u_bank_tracker.bank_open* u_bank_tracker.*_ready* u_bank_tracker.block* u_bank_tracker.idle_ok*}
}

# TIMING REGISTER EXTRAS
# One two-input gate for each TIMING0 to TIMING5 reset bit that a LPDDR5X-7500 part changes,
# beside its register.
set spare_timing_place_reach 3.0
source g7500/flow/spare_timing_bits.tcl

# INSERTION COST
# Setup slack that a fix inserting one spare gate d um away costs at SS: gate + slope * d + tap,
# fitted by scripts/spare_cost.tcl (make g7500s-spare-cost).
set spare_cost {rvt_gate_ps 25 slvt_gate_ps 16 wire_ps_per_um 3.8 slvt_wire_ps_per_um 2.5 tap_ps 3}

# HOLD REPAIR OF THE ECO STAGE
# Release 2.0's ECO stage padded ends that already met its 10 ps hold margin: of its 948 hold buffers most
# sit before scan and data inputs with 10 to 25 ps of hold slack at FF before the stage (make
# g7500-hold-buffers). The 2.1 base mends only the ends that miss the margin, which leaves room and
# power to the spares.
set eco_hold_padding 0
