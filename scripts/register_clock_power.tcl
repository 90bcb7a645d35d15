proc fail {message} {
  puts "register clock power: FAIL, $message"
  exit 1
}

set run_dir $::env(POWER_RUN)
set out_file $::env(POWER_OUT)

# INPUTS OF THE SIGN-OFF POWER RUN
# The Liberty list is the one that the sign-off read, macro view included.
set power_script $run_dir/power/power.tcl
set db_file $run_dir/layout/final.odb
set spef_file $run_dir/parasitics/TT.spef
set ports_sdc $run_dir/power/ports.sdc
set activity_file $run_dir/activity/activity.tcl
foreach input [list $power_script $db_file $spef_file $ports_sdc $activity_file] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "missing or empty input $input"
  }
}

set handle [open $power_script]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> lib_words]} {
  fail "no Liberty list in $power_script"
}
set lib_files [regexp -all -inline {[^" ]+\.lib(?:\.gz)?} $lib_words]
if {[llength $lib_files] == 0} {
  fail "empty Liberty list in $power_script"
}

# READ
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $db_file

set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity_file

# FULL POWER OF EACH FLOP
set scene [sta::cmd_scene]
set flops [all_registers -cells -edge_triggered]
if {[llength $flops] == 0} {
  fail "no edge-triggered register found"
}
set full [dict create]
foreach flop $flops {
  dict set full [get_full_name $flop] [sta::instance_power $flop $scene]
}

# CLOCK-ONLY POWER
# Every flop pin but the clock pin is set to no transitions at its annotated duty, so the second
# figure is what the clock alone costs in the flop. Only the flops are read after this change.
# The duties are all read before the first change, because each read after a change propagates the
# activity of the whole design again.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set quiet_pins {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[dict exists $clock_pins [get_full_name $pin]]} continue
    if {[get_property $pin direction] in {power ground}} continue
    set duty [lindex [get_property $pin activity] 1]
    if {$duty eq ""} {
      set duty 0.5
    }
    lappend quiet_pins $pin $duty
  }
}
foreach {pin duty} $quiet_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}

set out [open $out_file.tmp w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w"
foreach flop $flops {
  set name [get_full_name $flop]
  set clock_only [sta::instance_power $flop $scene]
  puts $out [join [list [string map {\\ {}} $name] [get_property $flop ref_name] \
    {*}[lrange [dict get $full $name] 0 2] {*}[lrange $clock_only 0 2]] \t]
}
close $out
file rename -force $out_file.tmp $out_file
puts "register clock power: [llength $flops] flops written to $out_file"
