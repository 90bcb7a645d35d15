# FIND THE SRAMS
set ingress_srams [dict create]
set payload_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set parts [split $name ./]
  set owner_end [lsearch -nocase -glob $parts *ingress*]
  if {$owner_end < 0} {
    lappend payload_srams $inst
    continue
  }
  set owner [join [lrange $parts 0 $owner_end] .]
  set port -1
  foreach port_name $port_names {
    if {[regexp "(^|\[^a-z\])${port_name}(\[^a-z\]|\$)" $owner]} {
      set port [lsearch -exact $port_names $port_name]
    }
  }
  if {$port < 0} {
    set port [lindex [regexp -all -inline {[0-9]+} $owner] end]
  }
  if {$port eq "" || $port < 0 || $port >= [llength $port_names] || [dict exists $ingress_srams $port]} {
    error "macros: cannot tell the port of $name"
  }
  dict set ingress_srams $port $inst
}
if {[dict size $ingress_srams] != [llength $port_names] || [llength $payload_srams] != 2} {
  error "macros: found [dict size $ingress_srams] ingress and [llength $payload_srams] payload SRAMs"
}
set payload_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload_srams]

set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_cell getWidth] / double($dbu)}]
set sram_height [expr {[$sram_cell getHeight] / double($dbu)}]

# The SRAM pins are on M4, on a 0.096 um pitch from the macro's origin, so the
# origin is kept on the 0.048 um M4 track grid. North macros round down and
# south macros round up, so that no macro crosses the core edge.
set m4_grid 0.048
proc put_sram {inst x y orient} {
  global m4_grid
  set y [expr {round($y / $m4_grid) * $m4_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# INGRESS SRAMS
# Pairs abut on the boundary between slots 0|1, 2|3, 4|5 and 6|7, with pins
# west on the even port and east on the odd one, so each faces the logic
# column of its own slot. The issue-bus slot between ports 3 and 4 stays free
# for its output registers.
set north_y [expr {floor(($core_ury - $sram_height) / $m4_grid + 1e-6) * $m4_grid}]
for {set port 0} {$port < [llength $port_names]} {incr port 2} {
  set boundary [lindex [dict get $slots [lindex $port_names $port]] 1]
  set boundary [expr {round($boundary / $site_width) * $site_width}]
  put_sram [dict get $ingress_srams $port] [expr {$boundary - $sram_width}] $north_y R0
  put_sram [dict get $ingress_srams [expr {$port + 1}]] $boundary $north_y MY
}

# PAYLOAD SRAMS
# RAM A and RAM B sit on the south edge either side of the command column,
# pins inward.
set south_y [expr {ceil($core_lly / $m4_grid - 1e-6) * $m4_grid}]
set center_x [expr {($core_llx + $core_urx) / 2.0}]
set column_edge [expr {round(($center_x - $command_column_width / 2.0) / $site_width) * $site_width}]
put_sram [lindex $payload_srams 0] [expr {$column_edge - $sram_width}] $south_y MY
set column_edge [expr {round(($center_x + $command_column_width / 2.0) / $site_width) * $site_width}]
put_sram [lindex $payload_srams 1] $column_edge $south_y R0

# HOLD BUFFER KEEP-OUTS
# A soft blockage on each pin side keeps global placement out of a strip wide
# enough for the hold buffers of every driven data input, which repair and
# legalization may still fill. Clock pins and tied inputs need none.
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu) / $dbu}]
set all_srams [concat [dict values $ingress_srams] $payload_srams]
foreach inst $all_srams {
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match -nocase *clk* $pin_name]} {
      set constant 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
          set constant 0
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set constant 0
      }
      if {!$constant} {
        incr driven
      }
    }
  }
  set keepout [expr {$driven * $hold_buffers_per_input * $buffer_area / $hold_keepout_density / $sram_height}]
  set keepout [expr {ceil($keepout / $site_width) * $site_width}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($keepout * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($keepout * $dbu)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts [format "macros: %s %s at (%.3f, %.3f), %d driven inputs, keep-out %.2f um" [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $driven $keepout]
}
