include = ["signoff/macrame_msch_7500.limits.toml", "signoff/macrame_msch.common.toml"]
design = "$design"

# Idle power of the 7500 grade's layout for the SoC budget, run with --only power.
[vars]
design = "g7500lp/design.json"
build = "build/g7500lp"

[files]
synth = "$build/synth/macrame_msch.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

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
# The window is the start of the refresh run, after CTRL.enable is set and before the first request
# (cycles 302 to 1492 of 1.066 ns). Every port is quiet and every bank is closed. The window opens in the
# recovery's 511-cycle wait after the release, and after the PREabs each rank gets a REFpb every tpbR2pbR
# (85 cycles), because the debt starts at the postponement limit. That is above the steady rate of one per
# tREFIpb (97 cycles), so the figure is on the safe side. The idle run has no such window, since it sends
# its next request as soon as the channel has been idle for four cycles.
# macro_mw is left out, so each SRAM counts only its Liberty power with its clock running and no access.
[power]
workload = "test=refresh"
from_ns = 322
to_ns = 1590
