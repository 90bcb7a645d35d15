set_thread_count $thread_count
if {[setting_from_env PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

# LIBRARIES
define_corners {*}$timing_corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach corner $timing_corners {
  foreach lib [corner_libs [dict get $corner_process $corner]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}

# DESIGN
read_db $start_db
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_layer_rc -layer M8 -resistance [lindex $m8_m9_resistance 0]
set_layer_rc -layer M9 -resistance [lindex $m8_m9_resistance 1]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $result_dir
