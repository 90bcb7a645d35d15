#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "slvt_share: $message"
    exit 2
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: slvt_share.tcl NETLIST.v \[MAX_PERCENT\]"
    exit 2
}
lassign $argv netlist limit
if {$limit eq ""} { set limit 32 }

if {[catch {open $netlist} channel]} { fail "cannot read $netlist" }
set text [read $channel]
close $channel

# STRIP COMMENTS
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text

# MODULES
set modules [regexp -all -inline {\mmodule\s+([A-Za-z_][A-Za-z0-9_$]*)} $text]
set module_names [lmap {whole name} $modules { set name }]
if {![llength $module_names]} { fail "no module in $netlist" }
if {[llength $module_names] > 1} { fail "[llength $module_names] modules in $netlist, expected one flat module" }
if {[regexp -all {\mendmodule\M} $text] != 1} { fail "module in $netlist is not closed" }
set body [lindex [regexp -inline {\mmodule\M.*?;(.*)\mendmodule\M} $text] 1]

# INSTANCES
set keywords {input output inout wire reg tri supply0 supply1 assign parameter localparam}
array set count {SLVT 0 LVT 0 RVT 0 SRAM 0 physical 0 macro 0}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> cell instance]} {
        if {[lindex [split $statement] 0] ni $keywords} { fail "cannot read statement: [string range $statement 0 60]" }
        continue
    }
    if {$cell in $keywords} continue

    # Fill, decap and tap cells carry no logic and are not counted.
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr count(physical)
        continue
    }
    switch -regexp -- $cell {
        {_ASAP7_75t_SL$} { incr count(SLVT) }
        {_ASAP7_75t_L$}  { incr count(LVT) }
        {_ASAP7_75t_R$}  { incr count(RVT) }
        {_ASAP7_75t_SRAM$} { incr count(SRAM) }
        default          { incr count(macro) }
    }
}

# SHARE
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(SRAM)}]
if {$cells == 0} { fail "no standard cells in $netlist" }
set share [expr {100.0 * $count(SLVT) / $cells}]

puts [format "cells %d (SLVT %d, LVT %d, RVT %d, SRAM %d), macros %d, physical %d" \
    $cells $count(SLVT) $count(LVT) $count(RVT) $count(SRAM) $count(macro) $count(physical)]
puts [format "slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts stderr [format "slvt_share: SLVT is %.2f%% of cells, above the limit of %s%%" $share $limit]
    exit 1
}
