source constraints/func.sdc

# LAYOUT ONLY
# Placement and repair see the scan controls free, so that shift paths get hold repair in the same pass as the
# functional paths. Sign-off holds them in each mode with func.sdc and shift.sdc instead.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode hold still while the clocks run, so no path from them is timed.
set_false_path -from [get_ports {scan_en test_mode}]

# Shift times the reset pins as clocked inputs with a hold check, so layout sees them that way too.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]

# Through the free bypass the reset pins also reach outputs, which only shift does, at a 10 ns period.
set_false_path -setup -from [get_ports {rst_n cfg_rst_n}] -to [all_outputs]
