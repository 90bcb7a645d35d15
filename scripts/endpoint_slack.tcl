source flow/config.tcl
set thread_count 4
set start_db [setting_from_env SLACK_DB $result_dir/final.odb]
set spef_file [setting_from_env SLACK_SPEF [file rootname $start_db].spef]
set slack_file [setting_from_env SLACK_OUT [file rootname $start_db]_slack.tsv]
set clock_tree_built [file exists $spef_file]
source flow/corners.tcl

# PARASITICS
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
# Worst setup slack at the D pin of every register, in ps.
set out [open $slack_file w]
puts $out "endpoint\tslack_ps"
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" *] -filter "direction == input"] {
  if {![string match */D [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $out [format "%s\t%.1f" [get_full_name $pin] $slack]
  incr count
}
close $out
if {$count == 0} {
  error "endpoint slack: no register endpoint"
}
puts "endpoint slack: $count register endpoints in $slack_file"
