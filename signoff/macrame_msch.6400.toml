# LPDDR5X-6400 GRADE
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

# POWER
# Sources are the bump landings of flow/bumps.csv, as points on the M9 straps under each 20 um landing.
# Each SRAM counts its Liberty clock energy plus macro_mw. In the saturated window of the peak workload the
# least-used SRAM (ingress FIFO of port 2) draws 0.17 mW by its Liberty, so 1.86 mW brings it to 2.03 mW.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["M9", 33.480, 25.000], ["M9", 27.680, 25.000], ["M9", 21.880, 25.000], ["M9", 16.080, 25.000], ["M9", 30.580, 25.000], ["M9", 24.780, 25.000], ["M9", 18.980, 25.000], ["M9", 132.080, 25.000], ["M9", 126.280, 25.000], ["M9", 120.480, 25.000], ["M9", 129.180, 25.000], ["M9", 123.380, 25.000], ["M9", 117.580, 25.000], ["M9", 82.780, 75.000], ["M9", 76.980, 75.000], ["M9", 71.180, 75.000], ["M9", 79.880, 75.000], ["M9", 74.080, 75.000], ["M9", 68.280, 75.000], ["M9", 181.380, 75.000], ["M9", 175.580, 75.000], ["M9", 169.780, 75.000], ["M9", 178.480, 75.000], ["M9", 172.680, 75.000], ["M9", 166.880, 75.000]]
sources.VSS = [["M9", 82.780, 25.000], ["M9", 76.980, 25.000], ["M9", 71.180, 25.000], ["M9", 79.880, 25.000], ["M9", 74.080, 25.000], ["M9", 68.280, 25.000], ["M9", 181.380, 25.000], ["M9", 175.580, 25.000], ["M9", 169.780, 25.000], ["M9", 178.480, 25.000], ["M9", 172.680, 25.000], ["M9", 166.880, 25.000], ["M9", 33.480, 75.000], ["M9", 27.680, 75.000], ["M9", 21.880, 75.000], ["M9", 16.080, 75.000], ["M9", 30.580, 75.000], ["M9", 24.780, 75.000], ["M9", 18.980, 75.000], ["M9", 132.080, 75.000], ["M9", 126.280, 75.000], ["M9", 120.480, 75.000], ["M9", 129.180, 75.000], ["M9", 123.380, 75.000], ["M9", 117.580, 75.000]]
macro_mw.fakeregfile_64x64 = 1.86
