[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_en is held low in functional use"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin enters two-flop synchronizers of its own clock, and every other flop uses a synchronized reset"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the slave grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["dfi_phyupd_type"]
reason = "every PHY update type gets the same idle window, so the type is not needed"

[[allow]]
what = "unread_input"
names = ["noc_*_req_data[47]", "noc_*_req_data[48]"]
reason = "the deadline stamp counts in units of four cycles, so the two low bits of the latency budget are dropped"
