source flow/config.tcl
set start_db $result_dir/5_eco.odb
set clock_tree_built 1
source flow/corners.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# Fill cells carry M1 shapes, so the router checks the finished rows once more
# and mends what they touch.
detailed_route -output_drc $result_dir/6_final_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
set antenna_count [check_antennas -report_file $result_dir/6_final_antenna.rpt]
puts "finish: $antenna_count antenna violations"

write_db $result_dir/final.odb
write_def $result_dir/final.def

# PARASITICS AND NETLIST
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef
write_verilog -remove_cells $physical_cells $result_dir/final.v
write_sdc $result_dir/final.sdc

# REPORTS
set report_file $result_dir/6_final_timing.rpt
report_clock_skew -digits 1 > $report_file
foreach corner $timing_corners {
  report_clock_latency -scenes $corner -digits 1 >> $report_file
}
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
foreach corner $timing_corners {
  puts [format "finish: %s worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
