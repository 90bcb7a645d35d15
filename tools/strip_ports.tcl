#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
    puts stderr "usage: strip_ports.tcl IN.v OUT.v PORT.."
    exit 2
}
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
    set found 0

    # Header and declaration
    incr found [regsub -all [format {,\s*%s\s*(?=[,)])} $port] $text "" text]
    incr found [regsub -all [format {\(\s*%s\s*,\s*} $port] $text "(" text]
    incr found [regsub -all -line [format {^[ \t]*output\s+(\[[^\]]*\]\s*)?%s\s*;[ \t]*\n} $port] $text "" text]

    # Whatever drove the port is left open
    regsub -all -line [format {^[ \t]*assign\s+%s(\[[0-9:]+\])?\s*=[^;]*;[ \t]*\n} $port] $text "" text
    regsub -all [format {\(\s*%s(\[[0-9]+\])?\s*\)} $port] $text "()" text

    if {$found < 2} {
        puts stderr "strip_ports: output $port not found in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
