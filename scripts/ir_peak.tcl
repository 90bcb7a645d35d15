source flow/config.tcl

# The check shares the machine with other runs, so it keeps to four threads.
set thread_count 4

# The routed grid carries each instance's power from the sign-off power
# report, times 1.25. Case a takes the report as it stands, with macro_mw
# added to each SRAM as sign-off adds it, and case b puts every SRAM at
# exactly 2.0 mW (IR_SRAM_MW) before the scaling. Sources are the bump landings, as for
# the bare grid.
set power_factor [setting_from_env IR_POWER_FACTOR 1.25]
set cases [setting_from_env IR_CASES {a b}]
set sram_mw [setting_from_env IR_SRAM_MW 2.0]
set limit_pct [expr {2.4 * $power_factor}]   ;# the specification's 3% at 1.25 times power

# In the specification's accounting (case b) the block keeps a tenth of the
# limit for the package and bumps, whose drop adds to its own. With
# IR_PACKAGE_OHM set, the package's share is that resistance times the rail's
# own current in case b instead.
set block_share 0.9
set package_ohm [setting_from_env IR_PACKAGE_OHM ""]

# A trial on a layout other than the one that the report was taken on sets
# IR_UNMATCHED to spread. Each instance that the report lacks then gets an
# even share of the power of the report's instances of the same cell that the
# layout lacks, or else the mean power of its cell in the report, or else the
# mean of all standard cells in the report. What is left over is shared evenly
# by the instances that the report lacks.
set unmatched_rule [setting_from_env IR_UNMATCHED fail]
set start_db [setting_from_env IR_DB $result_dir/final.odb]
set power_file [setting_from_env IR_POWER build/signoff/full/power/instances.tsv]
set signoff_config [setting_from_env IR_SIGNOFF_CONFIG signoff/macrame_msch.6400.toml]
set run_name [setting_from_env IR_NAME ir_peak]
set report_file $result_dir/$run_name.rpt
file delete -force $report_file

proc dict_value {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0.0
}

proc fail {message} {
  puts "ir_peak: FAIL, $message"
  exit 1
}

# INPUTS
foreach input [list $start_db $power_file $bump_file $signoff_config] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "missing or empty input $input"
  }
}

# POWER REPORT
set channel [open $power_file r]
set text [read $channel]
close $channel

# A report cut off inside its last number still parses, so the file must end
# with a newline.
if {[string index $text end] ne "\n"} {
  fail "$power_file does not end with a newline, and may be cut off"
}
set lines [split [string range $text 0 end-1] \n]
set header [split [lindex $lines 0] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  fail "$power_file has an unknown header: $header"
}
set watts [dict create]
set cell_of [dict create]
set sram_names {}
set line_number 1
set bad_lines 0
foreach line [lrange $lines 1 end] {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell
  set total [lindex $fields 5]
  if {[llength $fields] != 6 || $name eq "" || [dict exists $watts $name]
      || ![string is double -strict $total] || $total < 0.0} {
    if {$bad_lines < 5} {
      puts "ir_peak: $power_file:$line_number: cannot parse '$line'"
    }
    incr bad_lines
    continue
  }
  dict set watts $name $total
  dict set cell_of $name $cell
  if {$cell eq $sram_master} {
    lappend sram_names $name
  }
}
if {$bad_lines > 0} {
  fail "$bad_lines lines of $power_file not parsed"
}
if {[dict size $watts] == 0 || [llength $sram_names] == 0} {
  fail "$power_file lists no instance or no $sram_master"
}

# Sign-off counts each SRAM at its Liberty power plus macro_mw, and the
# power report leaves the adder out.
set macro_mw 0.0
set channel [open $signoff_config r]
foreach line [split [read $channel] \n] {
  regexp "^macro_mw\\.$sram_master\\s*=\\s*(\\S+)" $line -> macro_mw
}
close $channel
if {![string is double -strict $macro_mw]} {
  fail "macro_mw of $sram_master in $signoff_config is not a number"
}
set sram_watts [dict create a {} b {}]
foreach name $sram_names {
  dict set sram_watts a $name [expr {[dict get $watts $name] + $macro_mw * 1e-3}]
  dict set sram_watts b $name [expr {$sram_mw * 1e-3}]
}

# BUMPS
set channel [open $bump_file r]
gets $channel
set sources [dict create VDD {} VSS {}]
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  lassign $fields bump net x y size layer
  if {[llength $fields] != 6 || ![dict exists $sources $net]
      || ![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $size]} {
    fail "$bump_file: cannot parse '$line'"
  }
  dict lappend sources $net [list $x $y $size]
}
close $channel
foreach net {VDD VSS} {
  if {[dict get $sources $net] eq {}} {
    fail "no bump on $net in $bump_file"
  }
}

# DESIGN
source flow/setup.tcl
set_layer_rc -layer M8 -resistance [lindex $m8_m9_resistance 0]
set_layer_rc -layer M9 -resistance [lindex $m8_m9_resistance 1]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
}

# Names in the database escape brackets, and the report's do not.
set instances {}
set unlisted {}
set escaped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $watts $plain]} {
    lappend instances $name $plain
  } else {
    lappend unlisted $plain
    dict set escaped $plain $name
  }
}
set missing [expr {[dict size $watts] - [llength $instances] / 2}]
set unmatched_note "every instance matched"
if {($unlisted ne {} || $missing != 0) && $unmatched_rule ne "spread"} {
  fail [format "%d instances of the design are not in the report (%s), and %d of the report not in the design" \
    [llength $unlisted] [lrange $unlisted 0 2] $missing]
}
if {$unlisted ne {} || $missing != 0} {
  set matched [dict create]
  foreach {name plain} $instances {
    dict set matched $plain 1
  }
  set pool [dict create]
  set cell_sum [dict create]
  set cell_count [dict create]
  set cell_total 0.0
  set cell_number 0
  set pool_total 0.0
  dict for {plain power} $watts {
    set cell [dict get $cell_of $plain]
    dict incr cell_count $cell
    dict set cell_sum $cell [expr {[dict_value $cell_sum $cell] + $power}]
    if {$cell ne $sram_master} {
      set cell_total [expr {$cell_total + $power}]
      incr cell_number
    }
    if {![dict exists $matched $plain]} {
      dict set pool $cell [expr {[dict_value $pool $cell] + $power}]
      set pool_total [expr {$pool_total + $power}]
    }
  }
  set waiting [dict create]
  foreach plain $unlisted {
    dict lappend waiting [[$block findInst [dict get $escaped $plain]] getMaster] $plain
  }
  set given 0.0
  dict for {master names} $waiting {
    set cell [$master getName]
    if {[dict_value $pool $cell] > 0.0} {
      set each [expr {[dict get $pool $cell] / [llength $names]}]
      dict set pool $cell 0.0
    } elseif {[dict exists $cell_sum $cell]} {
      set each [expr {[dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
    } else {
      set each [expr {$cell_total / $cell_number}]
    }
    foreach plain $names {
      dict set watts $plain $each
      set given [expr {$given + $each}]
    }
  }
  set left [expr {$pool_total - $given}]
  if {$left > 0.0 && [llength $unlisted] > 0} {
    set given $pool_total
    foreach plain $unlisted {
      dict set watts $plain [expr {[dict get $watts $plain] + $left / [llength $unlisted]}]
    }
  }
  foreach plain $unlisted {
    lappend instances [dict get $escaped $plain] $plain
  }
  set unmatched_note [format "trial estimate: %d instances not in the report given %.3f mW, %d of the report (%.3f mW) not in the layout" \
    [llength $unlisted] [expr {$given * 1e3}] $missing [expr {$pool_total * 1e3}]]
}

foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc [open $result_dir/${run_name}_$net.vsrc w]
  foreach source [dict get $sources $net] {
    puts $vsrc "[join $source {, }], $level"
  }
  close $vsrc
}

# SOLVE BOTH CASES
set report [open $report_file w]
puts $report [format "power report %s, times %.2f, %s macro_mw %.2f, limit %.1f %% of %.2f V" \
  $power_file $power_factor $sram_master $macro_mw $limit_pct $supply_volts]
puts $report "layout [file tail $start_db], $unmatched_note"
set failed 0
foreach case $cases {
  set total 0.0
  set sram_total 0.0
  foreach {name plain} $instances {
    if {[dict exists $sram_watts $case $plain]} {
      set power [expr {[dict get $sram_watts $case $plain] * $power_factor}]
      set sram_total [expr {$sram_total + $power}]
    } else {
      set power [expr {[dict get $watts $plain] * $power_factor}]
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
  puts $report [format "case %s: %.2f mW over %d instances, of which %d SRAMs %.2f mW" \
    $case [expr {$total * 1e3}] [expr {[llength $instances] / 2}] [llength $sram_names] [expr {$sram_total * 1e3}]]

  foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set voltage_file $result_dir/${run_name}_${case}_$net.csv
    set current_file $result_dir/${run_name}_${case}_${net}_em.csv
    file delete -force $voltage_file $current_file
    if {[catch {analyze_power_grid -net $net -vsrc $result_dir/${run_name}_$net.vsrc -voltage_file $voltage_file \
                  -enable_em -em_outfile $current_file} message]} {
      puts $report "case $case $net: no result, $message"
      set failed 1
      continue
    }

    set worst ""
    set bad_lines 0
    if {[file exists $voltage_file]} {
      set channel [open $voltage_file r]
      gets $channel
      while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
          incr bad_lines
          continue
        }
        set drop [expr {abs($level - $value)}]
        if {$worst eq "" || $drop > $worst} {
          set worst $drop
          set worst_at [lrange $fields 3 4]
          set worst_inst [lindex $fields 0]
        }
      }
      close $channel
    }
    if {$worst eq "" || $bad_lines > 0} {
      puts $report "case $case $net: no result, $bad_lines lines of $voltage_file not parsed"
      set failed 1
      continue
    }
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict pass
    set case_limit [expr {$case eq "b" ? $block_share * $limit_pct : $limit_pct}]
    if {$case eq "b" && $package_ohm ne ""} {
      set rail_amps [expr {$total / $supply_volts}]
      set package_pct [expr {100.0 * $rail_amps * $package_ohm / $supply_volts}]
      set case_limit [expr {$limit_pct - $package_pct}]
      puts $report [format "case b %s: %.1f mA through the package's %.1f mohm drops %.2f %%, which leaves the block %.2f %%" \
        $net [expr {$rail_amps * 1e3}] [expr {$package_ohm * 1e3}] $package_pct $case_limit]
    }
    if {$percent > $case_limit} {
      set verdict FAIL
      set failed 1
    }
    puts $report [format "case %s %s: worst drop %.2f mV, %.2f %% (limit %.2f %%), %s, at (%.1f, %.1f) um on %s" \
      $case $net [expr {$worst * 1e3}] $percent $case_limit $verdict {*}$worst_at $worst_inst]

    # LAYER SHARES
    # With IR_LAYERS set, the rail is solved again with its layers and cuts
    # made ideal one at a time from M9 down. What each step takes off the
    # worst instance's drop is that layer's share of it.
    if {![setting_from_env IR_LAYERS 0]} {
      continue
    }
    set shares {}
    set before $worst
    set ideal_file $result_dir/${run_name}_ideal.csv
    foreach step {M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4 V3 {M3 V2 M2 V1 M1}} {
      foreach layer $step {
        set kind [expr {[string match V* $layer] ? "-via" : "-layer"}]
        set_layer_rc $kind $layer -resistance 1e-9
      }
      file delete -force $ideal_file
      if {[catch {analyze_power_grid -net $net -vsrc $result_dir/${run_name}_$net.vsrc -voltage_file $ideal_file} message]} {
        puts $report "case $case $net: no layer shares, $message"
        set failed 1
        break
      }
      set after 0.0
      set channel [open $ideal_file r]
      gets $channel
      while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields 0] eq $worst_inst} {
          set after [expr {max($after, abs($level - [lindex $fields end]))}]
        }
      }
      close $channel
      lappend shares [format "%s %.2f" [lindex $step 0] [expr {($before - $after) * 1e3}]]
      set before $after
    }
    puts $report "case $case $net: shares of the worst drop in mV, [join $shares {, }]"
    source $rc_script
    set_layer_rc -layer M8 -resistance [lindex $m8_m9_resistance 0]
    set_layer_rc -layer M9 -resistance [lindex $m8_m9_resistance 1]
  }
}
close $report

set report [open $report_file r]
puts [read $report]
close $report
if {$failed} {
  puts "ir_peak: FAIL"
  exit 1
}
puts "ir_peak: pass"
