source flow/config.tcl

set start_db [setting_from_env CLOCK_DB $result_dir/final.odb]
set spef_file [setting_from_env CLOCK_SPEF [file rootname $start_db].spef]
set out_dir [setting_from_env CLOCK_OUT build/clock_report]
set report_file $out_dir/clock_report.txt
file mkdir $out_dir
file delete -force $report_file

proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

foreach input [list $start_db $spef_file $sdc_file] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "missing or empty input $input"
  }
}

# BARS
# Clock-pin slew at typical is the sign-off's clock bar for ASAP7. Every other
# slew is held to the limit that the timer takes from Liberty, 320 ps on every
# cell of the kit.
set typical_pin_slew_bar 60.0

# The grant-loop budget derates the unshared half of a 300 ps tree, so no
# register may be clocked later than that.
set insertion_bar 300.0

# Skew is the spread of the register arrivals. The tree builder is asked for
# 30 ps, which also keeps every port register within the sign-off's 30 ps of
# its clock's mean.
set skew_bar [expr {double($clock_max_skew)}]

# scan_en has the 10 ns shift cycle less its 3.0 ns budget, the 40 ps setup
# uncertainty and 125 ps for the SE setup time, the largest in the scan flop's
# slow Liberty table.
set scan_enable_delay_bar [expr {10000.0 - 3000.0 - 40.0 - 125.0}]

# DESIGN
set clock_tree_built 1
set timing_corners [dict keys $corner_process]
source flow/corners.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

# FIGURES
# Each row is label, corner, value, bar and the worst object. A figure that
# could not be measured has the value none and counts as a miss.
set rows {}
proc add_row {label corner value bar object} {
  global rows
  lappend rows [list $label $corner $value $bar $object]
}

proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# Worst slew on a net against its limit, as {slew limit pin}.
proc net_slew {net_name corner} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    return ""
  }
  with_output_to_variable text {report_check_types -max_slew -verbose -net $net -scene $corner -digits 3}
  if {![regexp {Pin (\S+) [\^v].*max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text -> pin limit slew]} {
    return ""
  }
  return [list $slew $limit $pin]
}

# Worst of a list of nets, as {slew limit pin net} with the least slack, or
# empty when any net has no figure.
proc worst_net_slew {net_names corner} {
  set worst {}
  foreach name $net_names {
    set figure [net_slew $name $corner]
    if {$figure eq ""} {
      puts "clock report: no slew figure for net $name at $corner"
      return ""
    }
    lassign $figure slew limit pin
    if {$worst eq "" || $limit - $slew < [lindex $worst 1] - [lindex $worst 0]} {
      set worst [list $slew $limit $pin $name]
    }
  }
  return $worst
}

# REGISTER CLOCK PINS
# The sinks are the clock pins of rising-edge flops. SRAMs and clock gates
# are nodes of the tree, not sinks. The insertion delay of a sink is its
# arrival midway between early and late, so the derates cancel.
foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc_file"
  }
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    fail "$clock reaches no register clock pin"
  }
  puts "clock report: $clock has [llength $sinks] register clock pins"

  foreach corner $timing_corners {
    set arrivals {}
    set worst_slew 0.0
    set worst_pin ""
    set missing 0
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        incr missing
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      if {![llength $arrivals] || $arrival > $latest} {
        set latest $arrival
        set latest_pin $pin
      }
      lappend arrivals $arrival
      set slew [pin_slew $pin $corner]
      if {$slew eq ""} {
        incr missing
      } elseif {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
      }
    }
    if {$missing} {
      puts "clock report: $missing $clock register clock pins have no arrival or slew at $corner"
      foreach figure {"insertion min / mean / max" skew "slew at a register clock pin"} {
        add_row "$clock $figure" $corner none - -
      }
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    add_row "$clock insertion min / mean / max" $corner [list $earliest $mean $latest] $insertion_bar [get_full_name $latest_pin]
    add_row "$clock skew" $corner [expr {$latest - $earliest}] $skew_bar -
    if {$corner eq "typical"} {
      set bar $typical_pin_slew_bar
    } else {
      set figure [net_slew [get_full_name [get_nets -of_objects $worst_pin]] $corner]
      set bar [expr {$figure eq "" ? "none" : [lindex $figure 1]}]
    }
    add_row "$clock slew at a register clock pin" $corner $worst_slew $bar [get_full_name $worst_pin]
  }
}

# CLOCK TRUNK
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  fail "no net is on the rule $clock_trunk_rule"
}
puts "clock report: [llength $trunk_nets] nets on the rule $clock_trunk_rule"
foreach corner $timing_corners {
  set worst [worst_net_slew $trunk_nets $corner]
  if {$worst eq ""} {
    add_row "clock trunk slew" $corner none - -
  } else {
    lassign $worst slew limit pin net
    add_row "clock trunk slew" $corner $slew $limit "$pin on $net"
  }
}

# SCAN ENABLE TREE
# The tree runs from the scan_en port through every buffer and inverter, which
# are known by their Liberty function, to the enable pins that it serves.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "no net on the scan_en port"
}
set pending [list [$enable_port getNet]]
set enable_nets {}
set load_names {}
set repeater_kind {}
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend enable_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $repeater_kind $master_name]} {
      set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
      dict set repeater_kind $master_name \
        [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    if {[dict get $repeater_kind $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend load_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set loads {}
foreach name $load_names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no timing pin for the scan_en load $name"
  }
  lappend loads $pin
}
if {![llength $loads]} {
  fail "scan_en reaches no load"
}
puts "clock report: scan_en tree of [llength $enable_nets] nets and [llength $loads] loads"

# Functional constraints hold scan_en at 0, so the case is lifted and the
# port is timed from the clk edge to give the tree its delay.
unset_case_analysis [get_ports scan_en]
with_output_to_variable text {report_arrival -scene [lindex $timing_corners 0] [get_ports scan_en]}
if {![regexp {\(clk \^\)} $text]} {
  set_input_delay 0 -clock clk [get_ports scan_en]
}

foreach corner $timing_corners {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_ports scan_en]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    add_row "scan_en delay to the latest load" $corner none - -
  } else {
    set start [expr {max($rise, $fall)}]
    set latest ""
    set latest_pin ""
    set missing 0
    foreach pin $loads {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        incr missing
        continue
      }
      set delay [expr {max($rise, $fall) - $start}]
      if {$latest eq "" || $delay > $latest} {
        set latest $delay
        set latest_pin [get_full_name $pin]
      }
    }
    if {$missing} {
      puts "clock report: $missing scan_en loads have no arrival at $corner"
      add_row "scan_en delay to the latest load" $corner none - -
    } else {
      add_row "scan_en delay to the latest load" $corner $latest $scan_enable_delay_bar $latest_pin
    }
  }

  set worst [worst_net_slew $enable_nets $corner]
  if {$worst eq ""} {
    add_row "scan_en tree slew" $corner none - -
  } else {
    lassign $worst slew limit pin net
    add_row "scan_en tree slew" $corner $slew $limit "$pin on $net"
  }
}

# TABLE
set misses {}
set lines {}
lappend lines [format "%-42s %-8s %-24s %-10s %-6s %s" figure corner "value, ps" "bar, ps" result "worst at"]
foreach row $rows {
  lassign $row label corner value bar object
  if {$value eq "none" || ![string is double -strict $bar]} {
    set text none
    set pass 0
  } elseif {[llength $value] == 3} {
    set text [format "%.1f / %.1f / %.1f" {*}$value]
    set pass [expr {[lindex $value 2] <= $bar}]
  } else {
    set text [format %.1f $value]
    set pass [expr {$value <= $bar}]
  }
  set bar_text [expr {[string is double -strict $bar] ? [format %.0f $bar] : "none"}]
  set result [expr {$pass ? "pass" : "MISS"}]
  lappend lines [format "%-42s %-8s %-24s %-10s %-6s %s" $label $corner $text $bar_text $result $object]
  if {$pass} {
    continue
  }
  if {$text eq "none" || $bar_text eq "none"} {
    lappend misses "MISS $corner: $label not measured"
  } elseif {$object eq "-"} {
    lappend misses "MISS $corner: $label $text ps, bar $bar_text ps"
  } else {
    lappend misses "MISS $corner: $label $text ps, bar $bar_text ps, at $object"
  }
}
lappend lines {}
foreach miss $misses {
  lappend lines $miss
}
if {[llength $misses]} {
  lappend lines "CLOCK FAIL: [llength $misses] of [llength $rows] figures miss their bars"
} else {
  lappend lines "CLOCK PASS: [llength $rows] figures within their bars"
}

set channel [open $report_file w]
puts $channel "database $start_db"
puts $channel "parasitics $spef_file"
puts $channel "constraints $sdc_file"
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
