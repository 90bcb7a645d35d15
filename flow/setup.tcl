set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $sram_lib

# DESIGN
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $netlist_file
  link_design $design_top
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
if {[info exists start_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $result_dir
