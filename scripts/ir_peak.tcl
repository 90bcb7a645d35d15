source flow/config.tcl

# The check shares the machine with other runs, so it keeps to four threads.
set thread_count 4

# The routed grid carries each instance's power from the sign-off power
# report, times 1.25. Case a takes the report as it stands, with macro_mw
# added to each SRAM as sign-off adds it, and case b puts every SRAM at
# exactly 2.0 mW before the scaling. Sources are the bump landings, as for
# the bare grid.
set power_factor [setting_from_env IR_POWER_FACTOR 1.25]
set sram_mw 2.0
set limit_pct 3.0
set start_db [setting_from_env IR_DB $result_dir/final.odb]
set power_file [setting_from_env IR_POWER build/signoff/full/power/instances.tsv]
set signoff_config [setting_from_env IR_SIGNOFF_CONFIG signoff/macrame_msch.toml]
set report_file [setting_from_env IR_REPORT $result_dir/ir_peak.rpt]
file delete -force $report_file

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $watts $plain]} {
    lappend instances $name $plain
  } else {
    lappend unlisted $plain
  }
}
set missing [expr {[dict size $watts] - [llength $instances] / 2}]
if {$unlisted ne {} || $missing != 0} {
  fail [format "%d instances of the design are not in the report (%s), and %d of the report not in the design" \
    [llength $unlisted] [lrange $unlisted 0 2] $missing]
}

foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc [open $result_dir/ir_peak_$net.vsrc w]
  foreach source [dict get $sources $net] {
    puts $vsrc "[join $source {, }], $level"
  }
  close $vsrc
}

# SOLVE BOTH CASES
set report [open $report_file w]
puts $report [format "power report %s, times %.2f, %s macro_mw %.2f, limit %.1f %% of %.2f V" \
  $power_file $power_factor $sram_master $macro_mw $limit_pct $supply_volts]
set failed 0
foreach case {a b} {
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
    set voltage_file $result_dir/ir_peak_${case}_$net.csv
    file delete -force $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $result_dir/ir_peak_$net.vsrc -voltage_file $voltage_file} message]} {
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
    if {$percent > $limit_pct} {
      set verdict FAIL
      set failed 1
    }
    puts $report [format "case %s %s: worst drop %.2f mV, %.2f %%, %s, at (%.1f, %.1f) um on %s" $case $net \
      [expr {$worst * 1e3}] $percent $verdict {*}$worst_at $worst_inst]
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
