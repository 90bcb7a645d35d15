include = ["signoff/macrame_msch_7500.limits.toml", "signoff/macrame_msch.common.toml"]
design = "$design"

# Release 3.0 is the function of release 2.2 with clock gates added for power, laid out afresh with spares
# as the grade's second tape-out base.
[vars]
design = "g7500lp/design.json"
build = "build/g7500lp"

[files]
synth = "$build/synth/macrame_msch.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# DROP-IN
# The grade takes the slot of release 1.0: its ports, pin shapes and order, outline and the supply wires
# above M7 stay those of the 1.0 layout. Cells, clock trees, chains and signal wires are built afresh.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 3.0 is the LPDDR5X-7500 grade of the same block with its power recovered, dropped into the slot of release 1.0"

# POWER AND SETUP GOALS
# Logic and clock power leaves out the SRAMs, which the grade's accounting counts at a fixed 2.34 mW each.
# Release 2.2's whole sign-off run read 38.283 mW of power and 26.529 mW of SRAMs, so 11.754 mW of logic
# and clock power, and the bound is 85% of it, rounded down.
[[goal]]
figure = "logic_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 9.990

# A metal fix needs setup room for one spare gate.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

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
# (ingress FIFO of port 2) draws 0.172 mW by its Liberty in the saturated window, in release 2.2 and in 3.0
# alike, which is not below 0.17 mW, so macro_mw stays 2.17 mW and brings it to 2.342 mW, above the 2.34 mW
# that the grade's peak workload counts for each SRAM.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.fakeregfile_64x64 = 2.17
