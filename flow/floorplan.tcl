source flow/config.tcl
source flow/setup.tcl

# DIE FROM NETLIST AREA
set netlist_area 0.0
foreach cell [get_cells -hierarchical *] {
  set netlist_area [expr {$netlist_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set needed_core [expr {$netlist_area / $core_utilization}]

# Rows fix the core height. The die is kept exactly 2:1, so the core width
# follows from the rows and the margin, in whole sites.
set rows 1
while {[expr {$rows * $row_height * ($die_aspect * ($rows * $row_height + 2 * $core_margin) - 2 * $core_margin)}] < $needed_core} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set sites [expr {round($core_width / $site_width)}]
puts [format "floorplan: netlist area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), utilization %.2f %%" \
  $netlist_area $die_width $die_height $core_width $core_height $rows $sites \
  [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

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

write_db $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def
