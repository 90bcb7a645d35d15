# Release 2.0, the LPDDR5X-7500 grade: clk at 937.5 MHz (1,066.6 ps, rounded to the stricter side) and cfg_clk at
# half of it. Every port budget keeps its share of its clock's period, as the specification's section on the grade
# states; each figure below is rounded up, to the stricter side.

# CLOCKS
create_clock -name clk -period 1066.6 -waveform {0 533.3} [get_ports clk]

# cfg_clk is divided outside the block from the source of clk, so its rising edges fall on every second clk edge.
create_clock -name cfg_clk -period 2133.2 -waveform {0 1066.6} [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may arrive up to 30 ps apart, which clocks created on the ports cannot see. Paths between the
# clocks carry that skew on top of the setup and hold uncertainty.
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 70
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 38
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional use holds scan shift off and the reset synchronizers in circuit.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# NoC request and completion
set noc_in [get_ports -filter "direction == input" noc_*]
set noc_out [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$core -max 469.4 $noc_in
set_input_delay {*}$core -min 0 $noc_in
set_output_delay {*}$core -max 426.7 $noc_out
set_output_delay {*}$core -min 0 $noc_out

# Issue bus
set_output_delay {*}$core -max 384.0 [get_ports dp_*]
set_output_delay {*}$core -min 0 [get_ports dp_*]

# DFI
set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$core -max 512.0 $dfi_in
set_input_delay {*}$core -min 0 $dfi_in
set_output_delay {*}$core -max 533.3 $dfi_out
set_output_delay {*}$core -min 0 $dfi_out

# AXI4-Lite
set axil_in [get_ports -filter "direction == input" axil_*]
set axil_out [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$config -max 938.7 $axil_in
set_input_delay {*}$config -min 0 $axil_in
set_output_delay {*}$config -max 938.7 $axil_out
set_output_delay {*}$config -min 0 $axil_out

# Scan chain ends
# The chains carry nothing in functional use. Half a cycle each way keeps their ends constrained.
set_input_delay {*}$core -max 533.3 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 533.3 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# RESETS
# Both resets are asserted asynchronously and enter a two-flop synchronizer of their own clock. The raw pin is held
# to one clk period at the registers, so that its arrival stays bounded without a budget from outside. The bound
# stops at registers because the pin reaches outputs only through the test-mode bypass, which is off here.
set_max_delay -ignore_clock_latency 1066.6 -from [get_ports {rst_n cfg_rst_n}] -to [all_registers -data_pins]

# The synchronizer's first stage may see the pin change at any time, so no hold check applies to it.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
