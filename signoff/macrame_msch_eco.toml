include = ["signoff/macrame_msch.limits.toml", "signoff/macrame_msch.common.toml", "signoff/macrame_msch.6400.toml"]
name = "macrame_msch-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/macrame_msch.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops and clock gate of URGENT_PORTS join the cfg_clk tree, and the
# cells of the display/camera compare and of the old read and write response
# logic that the patch left without loads are removed (build/eco/patch/report.txt).
except = ["u_csr.g_register\\[20\\]*", "_052717_", "_061410_", "_061411_", "_061413_", "_061414_", "_061415_", "_061416_", "_061417_", "_061418_", "_061419_", "_061420_", "_070429_", "_070430_", "_070431_", "_070432_", "rebuffer1103"]
reason = "release 1.1 functional ECO: URGENT_PORTS register added, the logic it replaces removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200
