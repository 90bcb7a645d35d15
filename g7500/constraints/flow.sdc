source g7500/constraints/func.sdc

# LAYOUT ONLY
# Placement and repair see the scan controls free, so that shift paths get hold repair in the same pass as the
# functional paths. Sign-off holds them in each mode with func.sdc and shift.sdc instead.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both test controls get the shift budget of shift.sdc, 3,000 ps in with no hold allowance.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 3000 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# The test controls change only while the tester runs both clocks at 10,000 ps, or while the clocks are stopped.
# Eight cycles counted on the launching clk (8,533 ps at this grade's 1,066.6 ps) stay within the 10,000 ps that
# shift gives, so every path from them, into clk and cfg_clk alike, is held to no more than shift allows, and the
# hold check stays at the launch edge. Shift mode times scan_en at 100 MHz with no exception, and func holds both
# low.
set_multicycle_path -setup -start 8 -from $test_controls
set_multicycle_path -hold -start 7 -from $test_controls

# Shift times the reset pins as clocked inputs with a hold check, so layout sees them that way too.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]

# Through the free bypass the reset pins also reach outputs, which only shift does, at a 10 ns period.
set_false_path -setup -from [get_ports {rst_n cfg_rst_n}] -to [all_outputs]
