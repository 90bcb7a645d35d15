source flow/config.tcl
set_thread_count $thread_count

# The bare grid at the floorplan carries a uniform load of 1.25 times the
# planned peak power. Sources are the bump landings, and M8 and M9 get their
# extraction resistance, which the platform leaves at zero.
set planned_power 0.060
set power_factor 1.25
set limit_pct 3.0
set floorplan_db [setting_from_env IR_DB $result_dir/1_floorplan.odb]
set report_file [setting_from_env IR_REPORT $result_dir/ir_bare.rpt]
file delete -force $report_file

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $floorplan_db
source $rc_script
set_layer_rc -layer M8 -resistance [lindex $m8_m9_resistance 0]
set_layer_rc -layer M9 -resistance [lindex $m8_m9_resistance 1]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set total_power [expr {$power_factor * $planned_power}]

# LOAD
# Cells that are not placed yet carry no load. The rows are filled with fill
# cells, and every placed instance draws power in proportion to its area, so
# the load is uniform down to the rails.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement $fill_cells
global_connect
set covered 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set covered [expr {$covered + [$box dx] * double([$box dy])}]
}
set load_points 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$total_power * [$box dx] * double([$box dy]) / $covered}]
  incr load_points
}
set assigned $total_power
puts [format "ir_bare: %.2f mW over %d instances covering %.1f %% of the core" \
  [expr {$assigned * 1e3}] $load_points [expr {100.0 * $covered / $dbu / $dbu / $core_area}]]

# SOURCES AND SOLVE
set bump_channel [open $bump_file r]
gets $bump_channel
set sources [dict create VDD {} VSS {}]
while {[gets $bump_channel line] >= 0} {
  lassign [split $line ,] name net x y size layer
  if {$name ne ""} {
    dict lappend sources $net [list $x $y $size]
  }
}
close $bump_channel

set report [open $report_file w]
puts $report [format "load %.2f mW uniform over the core, sources at the bumps on M9" [expr {$assigned * 1e3}]]
set failed 0
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc_file $result_dir/ir_bare_$net.vsrc
  set vsrc [open $vsrc_file w]
  foreach source [dict get $sources $net] {
    lassign $source x y size
    puts $vsrc "$x, $y, $size, $level"
  }
  close $vsrc
  set voltage_file $result_dir/ir_bare_$net.csv
  file delete -force $voltage_file
  if {[dict get $sources $net] eq {}} {
    puts $report "$net: no result, no bump of this rail"
    set failed 1
    continue
  }
  if {[catch {analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file} message]} {
    puts $report "$net: no result, $message"
    set failed 1
    continue
  }

  set worst ""
  if {[file exists $voltage_file]} {
    set channel [open $voltage_file r]
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set value [string trim [lindex $fields end]]
      if {![string is double -strict $value]} {
        continue
      }
      set drop [expr {abs($level - $value)}]
      if {$worst eq "" || $drop > $worst} {
        set worst $drop
        set worst_at [lrange $fields 3 4]
      }
    }
    close $channel
  }
  if {$worst eq ""} {
    puts $report "$net: no result"
    set failed 1
    continue
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  if {$percent > $limit_pct} {
    set failed 1
  }
  puts $report [format "%s: worst drop %.2f mV, %.2f %% of %.2f V, limit %.1f %%, %s, at (%.1f, %.1f) um" $net \
    [expr {$worst * 1e3}] $percent $supply_volts $limit_pct $verdict {*}$worst_at]
}
close $report
set report [open $report_file r]
puts [read $report]
close $report
if {$failed} {
  puts "ir_bare: FAIL"
  exit 1
}
puts "ir_bare: pass"
