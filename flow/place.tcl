source flow/config.tcl
set start_db $result_dir/1_floorplan.odb
source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# cfg_clk flops for stray configuration registers and the TIMING register extras join their
# registers, and are fixed before legalization and the clock tree.
if {[info exists spare_cluster]} {
  source flow/spares.tcl
  spare_cfg_flops
  spare_timing_extras
}
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# PORT BUFFERS
# Every port that switches meets a buffer first. The test controls are timed
# in layout, so they get one too, and scan_en's sits ahead of its tree's root.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement -effort $improve_effort
if {[info exists spare_cluster]} {
  spare_slvt_sites
  spare_area_report
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_file $result_dir/2_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 > $report_file
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $result_dir/2_place.odb
write_def $result_dir/2_place.def
write_verilog -remove_cells $physical_cells $result_dir/2_place.v
