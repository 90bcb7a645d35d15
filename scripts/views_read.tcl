source flow/config.tcl
set view_corner [setting_from_env VIEW_CORNER slow]
set view_dir [setting_from_env VIEWS_DIR $result_dir/views]
set view_lef [setting_from_env VIEWS_LEF $view_dir/$design_top.lef]
set view_lib [setting_from_env VIEWS_LIB $view_dir/${design_top}_$view_corner.lib]
set check_dir [setting_from_env VIEWS_CHECK_DIR build/views_check]
set wrapper_file $check_dir/wrapper.v
set figures_file $check_dir/model_$view_corner.tsv
set wrapper_top ${design_top}_top

# ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $view_lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "views: $view_lef holds no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

set channel [open $check_dir/lef_read.tsv w]
puts $channel [join {kind name direction use layer x0 y0 x1 y1} \t]
puts $channel [join [list size $design_top - - - 0 0 [microns [$master getWidth]] [microns [$master getHeight]]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel [join [list pin [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType] \
        [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  puts $channel [join [list obs - - - [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $channel

# TIMING MODEL UNDER A WRAPPER
# The wrapper connects every port of the block to a port of its own, and the
# kit's cells give the ports the drive and load of func.sdc.
foreach lib [corner_libs [dict get $corner_process $view_corner]] {
  read_liberty $lib
}
read_liberty $view_lib
read_verilog $wrapper_file
link_design $wrapper_top

set model_cell [get_lib_cells */$design_top]
if {[llength $model_cell] != 1} {
  error "views: $view_lib gives [llength $model_cell] cells named $design_top"
}
set channel [open $check_dir/model_pins_$view_corner.tsv w]
puts $channel [join {pin direction is_clock} \t]
foreach lib_pin [get_lib_pins -of_objects $model_cell] {
  puts $channel [join [list [get_name $lib_pin] [get_property $lib_pin direction] [get_property $lib_pin is_register_clock]] \t]
}
close $channel

# CLOCKS AND PORT ENVIRONMENT
# Periods, uncertainties, derates and case analysis are those of func.sdc. A grade of another clock gives its
# periods in VIEWS_CLK_PERIOD and VIEWS_CFG_PERIOD.
set clk_period [expr {[info exists ::env(VIEWS_CLK_PERIOD)] ? $::env(VIEWS_CLK_PERIOD) : 1250}]
set cfg_period [expr {[info exists ::env(VIEWS_CFG_PERIOD)] ? $::env(VIEWS_CFG_PERIOD) : 2500}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 70
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 38
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source scripts/port_figures.tcl
