include = ["signoff/macrame_msch_7500.limits.toml", "signoff/macrame_msch.common.toml"]
design = "$design"

# Release 2.1 lays out the netlist of release 2.0 again with spare cells.
[vars]
design = "g7500/design.json"
build = "build/g7500s"

[files]
synth = "build/g7500/synth/macrame_msch.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# DROP-IN
# The grade takes the slot of release 1.0: its ports, pin shapes and order, outline and the supply wires
# above M7 stay those of the 1.0 layout. Cells, clock trees, chains and signal wires are built afresh.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.1 is the LPDDR5X-7500 grade of the same block with spare cells, dropped into the slot of release 1.0"

# Scan ports are idle in functional use and carry no budget of the specification there.
# Half a clk cycle each way keeps their ends timed without an exception.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["g7500/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Sources are the bump landings of flow/bumps.csv, as for release 1.0. At 937.5 MHz the least-used SRAM
# (ingress FIFO of port 2) draws 0.18 mW by its Liberty in the saturated window, so 2.17 mW brings it to
# 2.35 mW, above the 2.34 mW that the grade's peak workload counts for each SRAM.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.fakeregfile_64x64 = 2.17
