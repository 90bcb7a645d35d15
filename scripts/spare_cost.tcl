source flow/config.tcl
set result_dir build/spare_cost
file mkdir $result_dir

# CELLS
set flop_cell SDFHx1_ASAP7_75t_R
set driver_gate_cell AND2x2_ASAP7_75t_R
set load_gate_cell AO21x1_ASAP7_75t_R
set spare_cells {rvt NAND2x1_ASAP7_75t_R slvt NAND2x2_ASAP7_75t_SL}
set distances {0 5 10 15 20 30}   ;# um, driver to spare and spare to load

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach cell [list $flop_cell $driver_gate_cell $load_gate_cell {*}[dict values $spare_cells]] {
  if {[get_lib_cells -quiet */$cell] eq ""} {
    error "spare_cost: $cell is in no slow library"
  }
}

# NETLIST
# The driver feeds two typical loads, and the fix moves one of them (load_*)
# behind the spare. The base case of each driver is the path before the fix.
set cases {}
foreach driver {flop gate} {
  lappend cases $driver base 0
  foreach vt [dict keys $spare_cells] {
    foreach d $distances {
      lappend cases $driver $vt $d
    }
  }
}
set verilog [open $result_dir/spare_cost.v w]
puts $verilog "module spare_cost (clk);\n  input clk;"
set tie ".SE(1'b0), .SI(1'b0)"
foreach {driver vt d} $cases {
  set name ${driver}_${vt}_$d
  set moved [expr {$vt eq "base" ? "tap_$name" : "moved_$name"}]
  puts $verilog "  wire launch_q_$name, tap_$name, moved_$name;"
  if {$driver eq "flop"} {
    puts $verilog "  $flop_cell launch_$name (.CLK(clk), .D(1'b0), $tie, .QN(tap_$name));"
  } else {
    puts $verilog "  $flop_cell launch_$name (.CLK(clk), .D(1'b0), $tie, .QN(launch_q_$name));"
    puts $verilog "  $driver_gate_cell driver_$name (.A(launch_q_$name), .B(1'b1), .Y(tap_$name));"
  }
  if {$vt ne "base"} {
    puts $verilog "  [dict get $spare_cells $vt] spare_$name (.A(tap_$name), .B(1'b1), .Y($moved));"
  }
  foreach {load net} [list other tap_$name load $moved] {
    puts $verilog "  $load_gate_cell ${load}_gate_$name (.A1($net), .A2(1'b1), .B(1'b0), .Y());"
    puts $verilog "  $flop_cell ${load}_flop_$name (.CLK(clk), .D($net), $tie, .QN());"
  }
}
puts $verilog "endmodule"
close $verilog
read_verilog $result_dir/spare_cost.v
link_design spare_cost

# PLACEMENT
# Cells are placed by their centres, one case to a band of 20 rows. Overlaps
# do not matter, because the wire estimate reads only pin positions.
set band [expr {20 * $row_height}]
initialize_floorplan -die_area {0 0 80 150} -core_area {2.16 2.16 77.76 147.96} -site $site_name
proc place_centre {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    set half [expr {2.0 * [$block getDbUnitsPerMicron]}]
    place_inst -name $name -location [list [expr {$x - [$master getWidth] / $half}] [expr {$y - [$master getHeight] / $half}]]
  }
}
set y $band
foreach {driver vt d} $cases {
  set name ${driver}_${vt}_$d
  place_centre launch_$name [expr {$driver eq "flop" ? 20.0 : 15.0}] $y
  place_centre driver_$name 20.0 $y
  place_centre spare_$name [expr {20.0 + $d}] $y
  foreach {load row} {load 1 other -1} {
    place_centre ${load}_gate_$name 20.0 [expr {$y + $row * $row_height}]
    place_centre ${load}_flop_$name 23.0 [expr {$y + $row * $row_height}]
  }
  set y [expr {$y + $band}]
}

# TIMING
# The late derate of the functional constraints is kept, so the cost can be
# held against reported slack.
create_clock -name clk -period 1250 [get_ports clk]
set_timing_derate -late 1.05
source $rc_script
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins {load_flop_flop_rvt_20/D load_flop_flop_slvt_20/D}] \
  -group_path_count 2 -fields {cap slew} -digits 1 > $result_dir/flop_20_paths.rpt

# Pins are keyed without the case name (spare/A), and the driver output as
# out, so that cases compare.
proc path_points {name edge} {
  set driver_pin [expr {[string match flop_* $name] ? "launch_$name/QN" : "driver_$name/Y"}]
  set ends [find_timing_paths -path_delay max -${edge}_through $driver_pin -to load_flop_$name/D]
  if {![llength $ends]} {
    error "spare_cost: no path through $driver_pin to load_flop_$name/D"
  }
  set points [dict create slack [get_property [lindex $ends 0] slack]]
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_full_name [get_property $point pin]]
    set key [expr {$pin eq $driver_pin ? "out" : [string map [list _$name/ /] $pin]}]
    dict set points $key [get_property $point arrival]
  }
  return $points
}

# MEASUREMENTS
# The spare inverts, so tap and wire are taken against the base path with the
# same edge at the driver. The setup column is the rest of the lost slack: the
# capture flop's setup time and the change of its worst edge.
lappend lines [format "%-6s %-5s %5s %8s %8s %8s %8s %8s" driver vt d_um tap_ps gate_ps wire_ps setup_ps total_ps]
foreach {driver vt d} $cases {
  foreach edge {rise fall} {
    set points($edge) [path_points ${driver}_${vt}_$d $edge]
  }
  set edge [expr {[dict get $points(rise) slack] <= [dict get $points(fall) slack] ? "rise" : "fall"}]
  set after $points($edge)
  if {$vt eq "base"} {
    array set base [array get points]
    set base_slack [dict get $after slack]
    continue
  }
  set tap [expr {[dict get $after out] - [dict get $base($edge) out]}]
  set gate [expr {[dict get $after spare/Y] - [dict get $after spare/A]}]
  set wire [expr {[dict get $after spare/A] - [dict get $after out] + [dict get $after load_flop/D] - [dict get $after spare/Y] \
    - [dict get $base($edge) load_flop/D] + [dict get $base($edge) out]}]
  set total [expr {$base_slack - [dict get $after slack]}]
  lappend lines [format "%-6s %-5s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $driver $vt $d $tap $gate $wire \
    [expr {$total - $tap - $gate - $wire}] $total]
  if {![info exists worst($vt,$d)] || $total > [lindex $worst($vt,$d) 0]} {
    set worst($vt,$d) [list $total $tap]
  }
}

# FIT
# Each threshold is fitted on the worse driver at every distance.
proc fit_line {xs ys} {
  set x_mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y_mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set sxy [tcl::mathop::+ {*}[lmap x $xs y $ys {expr {($x - $x_mean) * ($y - $y_mean)}}]]
  set sxx [tcl::mathop::+ {*}[lmap x $xs {expr {($x - $x_mean) ** 2}}]]
  set slope [expr {$sxy / $sxx}]
  set intercept [expr {$y_mean - $slope * $x_mean}]
  set residual [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($y - $intercept - $slope * $x)}}]]
  return [list $intercept $slope $residual]
}
set tap_ps -inf
set wire_ps_per_um 0.0
foreach vt [dict keys $spare_cells] {
  lassign [fit_line $distances [lmap d $distances {lindex $worst($vt,$d) 0}]] intercept($vt) slope($vt) residual
  set tap_ps [expr {max($tap_ps, [lindex [fit_line $distances [lmap d $distances {lindex $worst($vt,$d) 1}]] 0])}]
  set wire_ps_per_um [expr {max($wire_ps_per_um, $slope($vt))}]
  lappend lines [format "fit %s: %.1f ps + %.2f ps/um, worst residual %.1f ps" $vt $intercept($vt) $slope($vt) $residual]
}

# SUMMARY
# The common slope is the steeper one, so a cost read with it alone is never
# optimistic. Each threshold's own slope follows it.
lappend lines [format "spare_cost: rvt_gate_ps %.0f slvt_gate_ps %.0f wire_ps_per_um %.1f tap_ps %.0f rvt_wire_ps_per_um %.1f slvt_wire_ps_per_um %.1f" \
  [expr {$intercept(rvt) - $tap_ps}] [expr {$intercept(slvt) - $tap_ps}] $wire_ps_per_um $tap_ps $slope(rvt) $slope(slvt)]
set report [open $result_dir/spare_cost.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
