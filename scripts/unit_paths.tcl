source flow/config.tcl
set thread_count 4
set start_db [setting_from_env UNIT_DB $result_dir/final.odb]
set spef_file [setting_from_env UNIT_SPEF [file rootname $start_db].spef]
set report_name [setting_from_env UNIT_REPORT $result_dir/unit_paths.rpt]
set clock_tree_built 1
source flow/corners.tcl

# PARASITICS
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted [file tail $spef_file]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# PATH GROUPS
# Each group is the worst setup path into its endpoints, at the slow corner.
proc registers_of {pattern} {
  return [get_cells -quiet -filter "is_sequential == true" $pattern]
}

set sram_cells [get_cells -quiet -filter "ref_name == $sram_master" *]
set groups [list \
  "grant loop, tracker to tracker"         [list -from [registers_of u_bank_tracker.*] -to [registers_of u_bank_tracker.*]] \
  "grant loop, tracker to select register" [list -from [registers_of u_bank_tracker.*] -to [registers_of u_select.*]] \
  "into the bank tracker"                  [list -to [registers_of u_bank_tracker.*]] \
  "into the select register"               [list -to [registers_of u_select.*]] \
  "refresh unit"                           [list -to [registers_of u_refresh.*]] \
  "rate register into the token bucket"    [list -from [registers_of g_ingress*.rate*] -to [registers_of g_ingress*.bucket*]] \
  "token bucket into itself"               [list -from [registers_of g_ingress*.bucket*] -to [registers_of g_ingress*.bucket*]] \
  "ingress, other endpoints"               [list -to [registers_of g_ingress*]] \
  "port arbiter"                           [list -to [registers_of u_port_arb.*]] \
  "command queue"                          [list -to [registers_of u_cmd_queue.*]] \
  "command generator"                      [list -to [registers_of u_cmd_gen.*]] \
  "configuration registers"                [list -to [registers_of u_csr.*]] \
  "SRAM outputs"                           [list -from $sram_cells] \
  "SRAM inputs"                            [list -to $sram_cells] \
  "NoC inputs"                             [list -from [get_ports -filter "direction == input" noc_*]] \
  "NoC outputs"                            [list -to [get_ports -filter "direction == output" noc_*]] \
  "issue bus outputs"                      [list -to [get_ports dp_*]] \
  "DFI inputs"                             [list -from [get_ports -filter "direction == input" dfi_*]] \
  "DFI outputs"                            [list -to [get_ports -filter "direction == output" dfi_*]] \
  "AXI4-Lite inputs"                       [list -from [get_ports -filter "direction == input" axil_*]] \
  "AXI4-Lite outputs"                      [list -to [get_ports -filter "direction == output" axil_*]] \
]

# REPORT
set report [open $report_name w]
puts $report "unit paths of [file tail $start_db], parasitics $parasitics, setup at the slow corner"
set detail [open [file rootname $report_name]_detail.rpt w]
set failed 0
foreach {name arguments} $groups {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    puts $report [format "%-40s no path" $name]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $report [format "%-40s %8.1f ps  %s -> %s" $name $slack $from $to]
  puts $detail "# $name"
  close $detail
  report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 1 {*}$arguments \
    >> [file rootname $report_name]_detail.rpt
  set detail [open [file rootname $report_name]_detail.rpt a]
}
close $detail
report_worst_slack -max -digits 1 > [file rootname $report_name]_worst.txt
report_tns -digits 1 >> [file rootname $report_name]_worst.txt
set channel [open [file rootname $report_name]_worst.txt r]
puts $report [string trim [read $channel]]
close $channel
close $report
puts "unit paths: [expr {$failed ? {FAIL, a group has no path} : {done}}]"
exit $failed
