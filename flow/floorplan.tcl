source flow/config.tcl
source flow/setup.tcl

# OUTLINE
lassign $die_size die_width die_height
set netlist_area 0.0
foreach cell [get_cells -hierarchical *] {
  set netlist_area [expr {$netlist_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "floorplan: netlist area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), starting utilization %.2f %% (sized for %.0f %%)" \
  $netlist_area $die_width $die_height $core_width $core_height $rows $sites \
  [expr {100.0 * $netlist_area / ($core_width * $core_height)}] [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# MACROS AND PINS
source flow/pin_order.tcl
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# POWER GRID
source flow/grid.tcl
source flow/landings.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source flow/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# SPARE CELLS
if {[info exists spare_cluster]} {
  source flow/spares.tcl
  spare_lattice
  spare_area_report
}

write_db $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def
