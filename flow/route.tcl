source flow/config.tcl
set start_db $result_dir/3_cts.odb
set clock_tree_built 1
source flow/corners.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $result_dir/4_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
set report_file $result_dir/4_groute_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 > $report_file
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
write_db $result_dir/4_groute.odb

# Global routing stops by itself on overflow. Detailed routing also waits for
# timing to be close to met, since later repairs cost rerouted wires.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "groute: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
  error "groute: timing is too far from met for detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc $result_dir/4_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
set antenna_count [check_antennas -report_file $result_dir/4_route_antenna.rpt]
puts "route: $antenna_count antenna violations"

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/4_route.spef
read_spef $result_dir/4_route.spef
set report_file $result_dir/4_route_timing.rpt
report_clock_skew -digits 1 > $report_file
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $result_dir/4_route.odb
write_def $result_dir/4_route.def
