include = ["signoff/macrame_msch.limits.toml", "signoff/macrame_msch.common.toml"]
name = "macrame_msch-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/macrame_msch.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.g_register\\[20\\]*"]
reason = "release 1.1 ECO"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200
