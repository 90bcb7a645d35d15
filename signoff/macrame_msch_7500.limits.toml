kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, as a ceiling for synthesis
cells = 100000

# cfg_clk is divided from the core clock's source outside the block
related_clocks = [["clk", "cfg_clk"]]

[limits]
# 3% at 1.25 times peak power, which is 2.4% at the peak workload's own power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

# CLOCKS
# LPDDR5X-7500: 937.5 MHz core, rounded to the stricter side, and the config clock at half of it

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.1332
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# FUNCTIONAL PORTS
# Each budget keeps its share of the period of release 1.0 (NoC 550 and 500 ps, issue bus 450,
# DFI 600 and 625, AXI4-Lite 1100 ps of 2.5 ns).

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_pct = [0.0, 44]
output_pct = [0.0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dp_*"
modes = ["func"]
output_pct = [0.0, 36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_pct = [0.0, 48]
output_pct = [0.0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0.0, 44]
output_pct = [0.0, 44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# BENCH FIGURES

[[goal]]
# a column command every second cycle on row-hit traffic, 15.0 GB/s at 937.5 MHz
figure = "bench_hit_columns_per_kcycle"
min = 500

[[goal]]
# request accepted to its ACT on DFI, idle channel
figure = "bench_act_latency_cycles"
max = 10

# OUTLINE

[[goal]]
# the slot of release 1.0: 2:1, 192.78 x 96.39 um
figure = "die_area_um2"
min = 18550
max = 18600
