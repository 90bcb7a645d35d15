include = ["signoff/macrame_msch_7500.limits.toml", "signoff/macrame_msch.common.toml"]
design = "$design"

# Release 2.2 is the routed 2.1 layout with spare cells rewired in metal: TIMING0 to TIMING5 reset to
# the values of a LPDDR5X-7500 part. Every cell keeps its master, place and orientation.
[vars]
design = "eco/metal/design.json"
build = "build/g7500m"

[files]
synth = "build/g7500m/synth/macrame_msch.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# METAL ONLY
# The start is the signed-off 2.1 layout. base_layers holds every cell, fill included, in its
# master, place and orientation; the masks from V4 up hold every shape. The ports, pin shapes and
# order and the outline stay those of 2.1, and so those of the 1.0 slot.
[frozen]
start = "build/g7500s/pnr/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.2 changes the TIMING reset values in metal only on the 2.1 tape-out base: wires and vias on M1 to M4 and V1 to V3 change, every cell and every mask from V4 up stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change rewired, recorded without a bound.
[[goal]]
figure = "nets_rerouted_recorded"
value = "nets_rerouted"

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
