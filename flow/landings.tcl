# BUMP LIST
set bumps {}
set bump_channel [open $bump_file r]
gets $bump_channel header
if {$header ne "bump,net,x_um,y_um,landing_um,layer"} {
  error "landings: $bump_file has the header '$header'"
}
while {[gets $bump_channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] name net x y size layer
  if {$x - $size / 2.0 < 0 || $y - $size / 2.0 < 0 || $x + $size / 2.0 > $die_width || $y + $size / 2.0 > $die_height} {
    error "landings: bump $name lies outside the die"
  }
  lappend bumps [list $name $net $x $y $size $layer]
}
close $bump_channel
if {[llength $bumps] == 0} {
  error "landings: $bump_file lists no bump"
}

# Under each landing the other rail's M9 straps are cut back by the bump gap,
# and the freed tracks inside the landing take the landing's own rail. The cut
# pieces stay joined through M8.
set m8_layer [[ord::get_db_tech] findLayer M8]
set m9_layer [[ord::get_db_tech] findLayer M9]
set gap [expr {round($bump_gap * $dbu)}]
foreach bump $bumps {
  lassign $bump name net x y size layer
  set own [$block findNet $net]
  set other [$block findNet [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
  set land_y0 [expr {round(($y - $size / 2.0) * $dbu)}]
  set land_y1 [expr {round(($y + $size / 2.0) * $dbu)}]
  set land_x0 [expr {round(($x - $size / 2.0) * $dbu)}]
  set land_x1 [expr {round(($x + $size / 2.0) * $dbu)}]

  # a via of the own rail between M8 and M9, and the own M8 straps
  set own_via ""
  set own_m8 {}
  foreach swire [$own getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && $own_via eq "" && [$shape getBlockVia] ne "NULL"} {
        set via [$shape getBlockVia]
        if {[[$via getBottomLayer] getName] eq "M8"} {
          set own_via $via
        }
      } elseif {![$shape isVia] && [$shape getTechLayer] eq $m8_layer} {
        lappend own_m8 [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      }
    }
  }
  set own_swire [lindex [$own getSWires] 0]

  set freed {}
  foreach swire [$other getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        if {[$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getTopLayer] getName] eq "M9"
            && [$shape xMax] > $land_x0 && [$shape xMin] < $land_x1
            && [$shape yMax] > $land_y0 - $gap && [$shape yMin] < $land_y1 + $gap} {
          odb::dbSBox_destroy $shape
        }
        continue
      }
      if {[$shape getTechLayer] ne $m9_layer} {
        continue
      }
      if {[$shape xMax] <= $land_x0 || [$shape xMin] >= $land_x1 || [$shape yMax] <= $land_y0 - $gap || [$shape yMin] >= $land_y1 + $gap} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      odb::dbSBox_destroy $shape
      if {$y0 < $land_y0 - $gap} {
        odb::dbSBox_create $swire $m9_layer $x0 $y0 $x1 [expr {$land_y0 - $gap}] STRIPE
      }
      if {$y1 > $land_y1 + $gap} {
        odb::dbSBox_create $swire $m9_layer $x0 [expr {$land_y1 + $gap}] $x1 $y1 STRIPE
      }
      if {$x0 >= $land_x0 && $x1 <= $land_x1} {
        lappend freed [list $x0 $x1]
      }
    }
  }

  foreach track $freed {
    lassign $track x0 x1
    odb::dbSBox_create $own_swire $m9_layer $x0 $land_y0 $x1 $land_y1 STRIPE
    foreach strap $own_m8 {
      lassign $strap y0 y1 sx0 sx1
      if {$y0 >= $land_y0 && $y1 <= $land_y1 && $sx0 <= $x0 && $sx1 >= $x1 && $own_via ne ""} {
        odb::dbSBox_create $own_swire $own_via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      }
    }
  }
  puts [format "landings: %s %s at (%.1f, %.1f), %d tracks taken over" $name $net $x $y [llength $freed]]
}

# BUMP PINS
# Each rail gets its block pins on its own M9 straps inside its landings, so
# the abstract is fed where the package feeds it.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin_count 0
  foreach bump $bumps {
    lassign $bump name bump_net x y size layer
    if {$bump_net ne $net_name} {
      continue
    }
    set land_x0 [expr {round(($x - $size / 2.0) * $dbu)}]
    set land_x1 [expr {round(($x + $size / 2.0) * $dbu)}]
    set land_y0 [expr {round(($y - $size / 2.0) * $dbu)}]
    set land_y1 [expr {round(($y + $size / 2.0) * $dbu)}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m9_layer} {
          continue
        }
        if {[$shape xMin] >= $land_x0 && [$shape xMax] <= $land_x1 && [$shape yMin] < $land_y1 && [$shape yMax] > $land_y0} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9_layer [$shape xMin] [expr {max([$shape yMin], $land_y0)}] \
            [$shape xMax] [expr {min([$shape yMax], $land_y1)}]
          $bpin setPlacementStatus FIRM
          incr pin_count
        }
      }
    }
  }
  if {$pin_count == 0} {
    error "landings: $net_name has no strap inside its landings"
  }
}

# SIGN-OFF SOURCES
# One feed point on each landing strap, at the bump's height, for the power
# sources of the sign-off configuration.
set sources_file [open $result_dir/power_sources.toml w]
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    lappend points [format {["M9", %.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  puts $sources_file "sources.$net_name = \[[join $points {, }]\]"
}
close $sources_file
