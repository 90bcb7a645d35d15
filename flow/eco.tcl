source flow/config.tcl
set start_db $result_dir/4_route.odb
set clock_tree_built 1
source flow/corners.tcl
read_spef $result_dir/4_route.spef

# VIOLATIONS ON EXTRACTED WIRES
proc violation_counts {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
lassign [violation_counts] setup_before hold_before slew_before cap_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

# REPAIR AND INCREMENTAL ROUTE
# Cells that repair left alone are locked during legalization, so that only
# new and resized cells move and only their nets are routed again.
set eco_needed [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
  || $slew_before > 0 || $cap_before > 0 || [info exists eco_recover_power]}]
if {$eco_needed} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design
  if {![info exists eco_setup_moves]} {
    set eco_setup_moves {}
  }
  repair_timing -setup -setup_margin $eco_setup_margin {*}[expr {[llength $eco_setup_moves]
    ? [list -sequence [join $eco_setup_moves ,]] : {}}]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

  # POWER RECOVERY
  # Cells with more setup slack than the recovery margin are sized down or moved to a slower threshold,
  # timed at every corner. Spares keep their masters, since the reach report counts them by master, and
  # a hold repair after it mends any end that the slower cells moved.
  if {[info exists eco_recover_power]} {
    set spares [get_cells -quiet spare_*]
    set_dont_touch $spares
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
    unset_dont_touch $spares
    puts "eco: power recovery down to $eco_recover_margin ps of setup slack, [llength $spares] spares kept"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $result_dir/5_eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $result_dir/5_eco.spef
  read_spef $result_dir/5_eco.spef
} else {
  file copy -force $result_dir/4_route.spef $result_dir/5_eco.spef
}

# REPORTS
lassign [violation_counts] setup_after hold_after slew_after cap_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_after $hold_after $slew_after $cap_after]
set report_file $result_dir/5_eco_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 > $report_file
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

write_db $result_dir/5_eco.odb
write_def $result_dir/5_eco.def
