include = "signoff/macrame_msch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/macrame_msch.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan ports are idle in functional use and carry no budget of the specification there.
# Half a clk cycle each way keeps their ends timed without an exception.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
