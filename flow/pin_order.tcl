# Pin lists are written from the port list. Buses go most significant bit
# first, and the north edge runs from port 0 in the west to port 7 in the east.
proc bus_ports {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend ports [list $index $name]
    } else {
      lappend ports [list 0 $name]
    }
  }
  set names {}
  foreach item [lsort -integer -decreasing -index 0 $ports] {
    lappend names [lindex $item 1]
  }
  if {$names eq {}} {
    error "pin order: no port matches $pattern"
  }
  return $names
}

# NORTH EDGE
set north_groups {}
foreach port $port_names {
  set group {}
  foreach field $noc_pin_fields {
    lappend group {*}[bus_ports noc_${port}_$field]
  }
  lappend north_groups $port $group
  if {$port eq [lindex $port_names 3]} {
    set group {}
    foreach field $issue_pin_fields {
      lappend group {*}[bus_ports dp_issue_$field]
    }
    lappend north_groups issue $group
  }
}

# SOUTH EDGE
set south_pins {}
foreach field $dfi_pin_fields {
  lappend south_pins {*}[bus_ports dfi_$field]
}

# WEST EDGE
# Scan pins sit at both ends, so that chains stitched in bands from south to
# north reach them with short wires.
set west_pins {}
for {set chain 0} {$chain < $scan_chain_count / 2} {incr chain} {
  lappend west_pins scan_in\[$chain\] scan_out\[$chain\]
}
set axil_pins {}
foreach port [get_ports axil_*] {
  lappend axil_pins [get_full_name $port]
}
lappend west_pins {*}[lsort -dictionary $axil_pins]
lappend west_pins clk cfg_clk rst_n cfg_rst_n scan_en test_mode
for {set chain [expr {$scan_chain_count / 2}]} {$chain < $scan_chain_count} {incr chain} {
  lappend west_pins scan_in\[$chain\] scan_out\[$chain\]
}

# Every port must be on exactly one edge.
set edge_pins [concat $south_pins $west_pins]
foreach {group pins} $north_groups {
  lappend edge_pins {*}$pins
}
if {[llength [lsort -unique $edge_pins]] != [llength $edge_pins]} {
  error "pin order: a port is listed twice"
}
foreach port [get_ports *] {
  if {[lsearch -exact $edge_pins [get_full_name $port]] < 0} {
    error "pin order: port [get_full_name $port] has no edge"
  }
}
if {[llength $edge_pins] != [llength [get_ports *]]} {
  error "pin order: [llength $edge_pins] pins listed for [llength [get_ports *]] ports"
}

# NORTH SLOTS
# Pins are spread evenly along the north edge, and each group's stretch of the
# edge is its slot.
set north_count [expr {[llength $edge_pins] - [llength $south_pins] - [llength $west_pins]}]
set north_pitch [expr {($core_urx - $core_llx) / $north_count}]
set north_targets {}
set slots [dict create]
set position 0
foreach {group pins} $north_groups {
  set slot_start [expr {$core_llx + $position * $north_pitch}]
  foreach pin $pins {
    lappend north_targets $pin [expr {$core_llx + ($position + 0.5) * $north_pitch}]
    incr position
  }
  dict set slots $group [list $slot_start [expr {$core_llx + $position * $north_pitch}]]
}
puts [format "pins: %d north at %.3f um, %d south, %d west" $north_count $north_pitch [llength $south_pins] [llength $west_pins]]
