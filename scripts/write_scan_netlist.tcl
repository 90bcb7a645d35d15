source flow/config.tcl

# The stitched netlist is written from a saved layout stage, after global
# placement by default. Power pins are left out, because the cell models
# have none.
set layout_db [setting_from_env SCAN_DB $result_dir/2_place.odb]
set netlist_out [setting_from_env SCAN_NETLIST build/checks/scan/stitched.v]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_db $layout_db

file mkdir [file dirname $netlist_out]
write_verilog $netlist_out
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] instances from $layout_db to $netlist_out"
