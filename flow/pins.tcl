# FREE TRACKS
# A pin track is free when no strap of the same layer runs within the pin's
# width plus the clearance, so each pin has an open route into the core.
proc free_tracks {layer_name vertical low high} {
  global block dbu pin_strap_clearance
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getWidth] / 2 + round($pin_strap_clearance * $dbu)}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$shape xMin] - $reach - [$layer getSpacing]}] [expr {[$shape xMax] + $reach + [$layer getSpacing]}]]
        } else {
          lappend blocked [list [expr {[$shape yMin] - $reach - [$layer getSpacing]}] [expr {[$shape yMax] + $reach + [$layer getSpacing]}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < round($low * $dbu) || $track > round($high * $dbu)} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# Each pin takes the free track of its layer nearest its target, at least two
# tracks from the last pin on that layer and past the last pin on any layer,
# so the edge keeps the order of the list.
proc place_edge_pins {pins targets edge layers low high} {
  global die_width die_height pin_depth dbu
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  foreach layer_name $layers {
    set free($layer_name) [free_tracks $layer_name $vertical $low $high]
    set used($layer_name) -1
  }
  set count 0
  set last_track -1
  foreach pin $pins target $targets {
    set layer_name [lindex $layers [expr {$count % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks $free($layer_name)
    set index [expr {$used($layer_name) + 1}]
    if {$used($layer_name) >= 0} {
      set previous [lindex $tracks $used($layer_name)]
      while {$index < [llength $tracks] && [lindex $tracks $index] - $previous < 2 * [$layer getPitch]} {
        incr index
      }
    }
    while {$index < [llength $tracks] && [lindex $tracks $index] <= $last_track} {
      incr index
    }
    if {$index >= [llength $tracks]} {
      error "pins: no free $layer_name track left for $pin on the $edge edge"
    }
    set goal [expr {round($target * $dbu)}]
    while {$index + 1 < [llength $tracks] && abs([lindex $tracks [expr {$index + 1}]] - $goal) < abs([lindex $tracks $index] - $goal)} {
      incr index
    }
    set used($layer_name) $index
    set last_track [lindex $tracks $index]
    set track [expr {$last_track / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      north { place_pin -pin_name $pin -layer $layer_name -location [list $track [expr {$die_height - $pin_depth / 2.0}]] -pin_size [list $width $pin_depth] }
      south { place_pin -pin_name $pin -layer $layer_name -location [list $track [expr {$pin_depth / 2.0}]] -pin_size [list $width $pin_depth] }
      west  { place_pin -pin_name $pin -layer $layer_name -location [list [expr {$pin_depth / 2.0}] $track] -pin_size [list $pin_depth $width] }
    }
    incr count
  }
}

# NORTH EDGE
set pins {}
set targets {}
foreach {pin target} $north_targets {
  lappend pins $pin
  lappend targets $target
}
place_edge_pins $pins $targets north $north_pin_layers $core_llx $core_urx

# SOUTH EDGE
# DFI pins sit over the command column between RAM A and RAM B.
set targets {}
set column_low [expr {$center_x - $command_column_width / 2.0 + 1.0}]
set column_pitch [expr {($command_column_width - 2.0) / [llength $south_pins]}]
for {set index 0} {$index < [llength $south_pins]} {incr index} {
  lappend targets [expr {$column_low + ($index + 0.5) * $column_pitch}]
}
place_edge_pins $south_pins $targets south $south_pin_layers $column_low [expr {$column_low + $command_column_width - 2.0}]

# WEST EDGE
set targets {}
set west_pitch [expr {($core_ury - $core_lly) / [llength $west_pins]}]
for {set index 0} {$index < [llength $west_pins]} {incr index} {
  lappend targets [expr {$core_lly + ($index + 0.5) * $west_pitch}]
}
place_edge_pins $west_pins $targets west $west_pin_layers $core_lly $core_ury
