# SPARE CELLS
# The lattice is placed at the floorplan, after macros and taps. The cfg_clk flops of stray
# registers and the TIMING register extras follow their registers after global placement, and
# the SLVT sites theirs after legalization. Every spare is fixed, its inputs are tied to its
# cluster's tie-low cell and gate outputs stay open. Spare gates and tie nets are marked
# do-not-touch, so that repair neither buffers a tie net nor removes a gate without loads.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# FREE ROWS
# Each row segment keeps a sorted list of the intervals that fixed cells, macros and the soft
# blockages of the hold-buffer rooms take, and after legalization every placed cell too.
proc spare_rows_init {{placed 0}} {
  global block spare_rows
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER} || ($placed && $status eq "PLACED")} {
      lappend blocked [$inst getBBox]
    }
  }
  set spare_rows {}
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    dict lappend by_height [$box yMin] $index
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] {}]
    incr index
  }
  set base [tcl::mathfunc::min {*}[dict keys $by_height]]
  foreach box $blocked {
    set first [expr {max(0, ([$box yMin] - $base) / $height)}]
    set last [expr {([$box yMax] - $base - 1) / $height}]
    for {set step $first} {$step <= $last} {incr step} {
      set y [expr {$base + $step * $height}]
      if {![dict exists $by_height $y]} {
        continue
      }
      foreach index [dict get $by_height $y] {
        lassign [lindex $spare_rows $index] x0 y0 x1
        if {[$box xMin] < $x1 && [$box xMax] > $x0} {
          lappend taken($index) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach index [array names taken] {
    lset spare_rows $index 6 [lsort -integer -index 0 $taken($index)]
  }
}

# The legal slot nearest to (x, y) for a cell of the given width, by Manhattan distance between
# centres, on rows within 20 um.
proc spare_slot {x y width} {
  global spare_rows
  set best {}
  set index 0
  foreach row $spare_rows {
    lassign $row x0 y0 x1 y1 orient site taken
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > [spare_um 20] || ($best ne {} && $dy >= [lindex $best 0])} {
      incr index
      continue
    }
    set gap_start $x0
    foreach interval [concat $taken [list [list $x1 $x1]]] {
      lassign $interval taken_start taken_end
      set low [expr {$x0 + (($gap_start - $x0 + $site - 1) / $site) * $site}]
      set high [expr {$x0 + (($taken_start - $width - $x0) / $site) * $site}]
      if {$high >= $low} {
        set want [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
        set left [expr {min(max($want, $low), $high)}]
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $left $y0 $orient]
        }
      }
      set gap_start [expr {max($gap_start, $taken_end)}]
    }
    incr index
  }
  if {$best eq {}} {
    error "spares: no free slot within 20 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

proc spare_place {inst x y} {
  global spare_rows
  set width [[$inst getMaster] getWidth]
  lassign [spare_slot $x $y $width] cost index left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set row [lindex $spare_rows $index]
  set taken [lsort -integer -index 0 [concat [lindex $row 6] [list [list $left [expr {$left + $width}]]]]]
  lset spare_rows $index 6 $taken
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTERS
# A cluster is a tie-low cell and the cells of one list, placed nearest to (x, y). Each entry of
# cells is {kind master count}; a flop kind gets its clock from spare_flop_kinds.
proc spare_cluster_add {cluster cells x y} {
  global block spare_tie spare_flop_kinds
  set tie [odb::dbInst_create $block [spare_master $spare_tie] spare_${cluster}_tielo]
  spare_place $tie $x $y
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  foreach mterm [[$tie getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  set made {}
  foreach entry $cells {
    lassign $entry kind master_name count
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [expr {$count > 1 ? "spare_${cluster}_${kind}_$copy" : "spare_${cluster}_$kind"}]
      set inst [odb::dbInst_create $block [spare_master $master_name] $name]
      spare_place $inst $x $y
      spare_tie_inputs $inst $tie_net
      if {[dict exists $spare_flop_kinds $kind]} {
        set clock_net [[$block findBTerm [dict get $spare_flop_kinds $kind]] getNet]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
      } else {
        $inst setDoNotTouch 1
      }
      lappend made $inst
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  return $made
}

# Gate inputs and a flop's D take the tie. Clock, scan enable and scan input are left to the
# clock tree and the chains.
proc spare_tie_inputs {inst tie_net} {
  global spare_tie_fanout
  set kept [$tie_net isDoNotTouch]
  $tie_net setDoNotTouch 0
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $pin in {CLK SE SI}} {
      continue
    }
    [$inst findITerm $pin] connect $tie_net
  }
  $tie_net setDoNotTouch $kept
  if {[llength [$tie_net getITerms]] - 1 > $spare_tie_fanout} {
    error "spares: [$tie_net getName] drives more than $spare_tie_fanout inputs"
  }
}

proc spare_cluster_cells {kinds} {
  global spare_cluster spare_flop
  set cells {}
  foreach {kind master count} $spare_cluster {
    lappend cells [list $kind $master $count]
  }
  foreach kind $kinds {
    lappend cells [list $kind $spare_flop 1]
  }
  return $cells
}

# REACH OF THE LATTICE
# Points of the rows, every micron along every fourth row, keep their distance to the nearest
# spare of each kind, and each new cluster lowers them.
proc spare_kind {name} {
  if {![regexp {^spare_[a-z0-9]+_(.+)$} $name -> kind]} {
    return ""
  }
  regexp {^(.*)_[0-9]+$} $kind -> kind
  return $kind
}

proc spare_points_init {kinds} {
  global spare_rows spare_points spare_nearest spare_tracked
  set spare_points {}
  set step [spare_um 0.5]
  foreach row $spare_rows {
    lassign $row x0 y0 x1 y1
    if {($y0 / ($y1 - $y0)) % 2 != 0} {
      continue
    }
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend spare_points [list $x [expr {($y0 + $y1) / 2}]]
    }
  }
  set spare_tracked $kinds
  set spare_nearest [lrepeat [llength $spare_points] 1000000000]
}

# A cluster's distance from a point is that of its farthest tracked kind, and each point keeps
# its nearest complete cluster.
proc spare_points_add {instances} {
  global spare_points spare_nearest spare_tracked
  set centres {}
  foreach inst $instances {
    if {[spare_kind [$inst getName]] in $spare_tracked} {
      lappend centres [spare_centre $inst]
    }
  }
  if {![llength $centres]} {
    return
  }
  set index 0
  foreach point $spare_points {
    lassign $point x y
    set far 0
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance > $far} {
        set far $distance
      }
    }
    if {$far < [lindex $spare_nearest $index]} {
      lset spare_nearest $index $far
    }
    incr index
  }
}

# The worst point, as {distance x y}, and the place for a patch: of the points beyond the limit
# near it, the one that brings most of them within the limit less the cluster's own spread.
proc spare_points_hole {limit reach {box {}}} {
  global spare_points spare_nearest
  set worst {0 0 0}
  set far {}
  foreach point $spare_points distance $spare_nearest {
    lassign $point x y
    if {$box ne {} && ($x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3])} {
      continue
    }
    if {$distance > $limit} {
      lappend far $point
    }
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $x $y]
    }
  }
  lassign $worst distance worst_x worst_y
  if {$distance <= $limit} {
    return $worst
  }
  set near {}
  foreach point $far {
    if {abs([lindex $point 0] - $worst_x) + abs([lindex $point 1] - $worst_y) <= 2 * $reach} {
      lappend near $point
    }
  }
  set cover [expr {$limit - [spare_um 1.5]}]
  set stride [expr {max(1, [llength $near] / 150)}]
  set best {}
  set index 0
  foreach candidate $near {
    lassign $candidate cx cy
    if {[incr index] % $stride || abs($cx - $worst_x) + abs($cy - $worst_y) > $reach} {
      continue
    }
    set count 0
    foreach point $near {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $cover} {
        incr count
      }
    }
    if {$best eq {} || $count > [lindex $best 0]} {
      set best [list $count $cx $cy]
    }
  }
  if {$best eq {}} {
    return $worst
  }
  return [list $distance [lindex $best 1] [lindex $best 2]]
}

proc spare_inside_macro {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# LATTICE
# Rows of anchors run along the core's bottom and top edges and evenly between. With rows s
# apart, anchors 2h apart along a row and odd rows offset by h, no point lies farther than
# (s + h) / 2 from an anchor, so h = 2 * pitch - s. Anchors over a macro are dropped, and the
# holes that the points then find get a cluster at their centre.
proc spare_lattice {} {
  global block spare_lattice_pitch spare_lattice_offset spare_reach spare_cfg_box spare_cluster spare_flop
  spare_rows_init
  set kinds {dff_clk}
  foreach {kind master count} $spare_cluster {
    lappend kinds $kind
  }
  spare_points_init $kinds
  set core [$block getCoreArea]
  set height [expr {[$core dy] - [spare_um 0.27]}]
  set pitch [spare_um $spare_lattice_pitch]
  set gaps [expr {int(ceil(double($height) / $pitch))}]
  set spacing [expr {$height / $gaps}]
  set half_step [expr {2 * $pitch - $spacing}]
  set clusters 0
  for {set row 0} {$row <= $gaps} {incr row} {
    set y [expr {[$core yMin] + [spare_um 0.135] + $row * $spacing}]
    set start [expr {[$core xMin] + ($row % 2) * $half_step + [spare_um $spare_lattice_offset]}]
    while {$start - 2 * $half_step > [$core xMin] - $half_step} {
      incr start [expr {-2 * $half_step}]
    }
    for {set x $start} {$x < [$core xMax] + $half_step} {incr x [expr {2 * $half_step}]} {
      set x [expr {min($x, [$core xMax] - [spare_um 2.5])}]
      set x [expr {max($x, [$core xMin] + [spare_um 2.5])}]
      if {[spare_inside_macro $x $y]} {
        continue
      }
      spare_points_add [spare_cluster_add l$clusters [spare_cluster_cells dff_clk] $x $y]
      incr clusters
    }
  }
  set lattice $clusters

  set limit [spare_um [expr {$spare_reach - 0.5}]]
  while {[lindex [set hole [spare_points_hole $limit $pitch]] 0] > $limit} {
    lassign $hole distance x y
    spare_points_add [spare_cluster_add l$clusters [spare_cluster_cells dff_clk] $x $y]
    incr clusters
    if {$clusters > 2 * $lattice} {
      error "spares: the lattice does not converge"
    }
  }
  set worst [lindex $hole 0]

  # CFG_CLK FLOPS
  # The cluster nearest to each hole over the configuration registers' box takes a cfg_clk flop.
  spare_points_init {dff_cfg}
  set box [lmap value $spare_cfg_box {spare_um $value}]
  set flops 0
  while {[lindex [set hole [spare_points_hole $limit $pitch $box]] 0] > $limit} {
    lassign $hole distance x y
    set nearest {}
    foreach tie [$block getInsts] {
      if {![regexp {^spare_(l[0-9]+)_tielo$} [$tie getName] -> cluster] || [$block findInst spare_${cluster}_dff_cfg] ne "NULL"} {
        continue
      }
      lassign [spare_centre $tie] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $cluster $tie_x $tie_y]
      }
    }
    lassign $nearest distance cluster tie_x tie_y
    set flop [odb::dbInst_create $block [spare_master $spare_flop] spare_${cluster}_dff_cfg]
    spare_place $flop $tie_x $tie_y
    spare_tie_inputs $flop [$block findNet spare_${cluster}_tie]
    [$flop findITerm CLK] connect [[$block findBTerm cfg_clk] getNet]
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
    spare_points_add [list $flop]
    incr flops
    if {$flops > $clusters} {
      error "spares: cfg_clk flops do not cover the box"
    }
  }
  global_connect
  puts [format "spares: lattice of %d clusters in %d rows %.2f um apart, %d added for holes, worst sampled reach %.1f um, %d cfg_clk flops (%.1f um)" \
    $clusters [expr {$gaps + 1}] [expr {$spacing / 1000.0}] [expr {$clusters - $lattice}] \
    [expr {$worst / 1000.0}] $flops [expr {[lindex $hole 0] / 1000.0}]]
}

# EXTRAS AFTER PLACEMENT
proc spare_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# CFG_CLK FLOPS AFTER GLOBAL PLACEMENT
# Timing-driven placement pulls some configuration registers away from the others, toward the units
# that read them. Each one farther than the margin from every cfg_clk spare gets a cluster of a
# tie-low cell and a cfg_clk flop beside it, before the chains are stitched.
proc spare_clock_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set pin [[$iterm getInst] findITerm $input]
          if {$pin ne "NULL"} {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc spare_cfg_flops {} {
  global block spare_reach spare_flop
  spare_rows_init
  set reach [spare_um [expr {$spare_reach - 2.0}]]
  set spares {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_clock_of [[$inst findITerm CLK] getNet]] ne "cfg_clk"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares [spare_centre $inst]
    } else {
      lappend registers [spare_centre $inst]
    }
  }
  set added 0
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register x y
    set covered 0
    foreach spare $spares {
      if {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set made [spare_cluster_add c$added [list [list dff_cfg $spare_flop 1]] $x $y]
      lappend spares [spare_centre [lindex $made 0]]
      incr added
    }
  }
  global_connect
  puts "spares: $added cfg_clk flops added beside [llength $registers] cfg_clk registers"
}

# SLVT SITES
# Placed once the cells are legal, in the free sites nearest to the region registers, so that only
# the clock tree's repairs move those registers afterwards.
proc spare_slvt_sites {} {
  global block spare_slvt_cells spare_slvt_regions spare_slvt_place_reach
  spare_rows_init 1
  set gates {}
  foreach {kind master} $spare_slvt_cells {
    lappend gates [list $kind $master 1]
  }
  set reach [spare_um $spare_slvt_place_reach]
  set registers {}
  foreach inst [$block getInsts] {
    set name [spare_plain_name $inst]
    if {[string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach {region patterns} $spare_slvt_regions {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend registers [list {*}[spare_centre $inst] $region]
          break
        }
      }
    }
  }
  set sites {}
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register x y
    set covered 0
    foreach site $sites {
      set far 0
      foreach centre $site {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) > $reach} {
          set far 1
        }
      }
      if {!$far} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set made [spare_cluster_add s[llength $sites] $gates $x $y]
      lappend sites [lmap inst $made {spare_centre $inst}]
    }
  }

  global_connect
  puts "spares: [llength $sites] SLVT sites for [llength $registers] region registers"
}

# TIMING REGISTER EXTRAS
proc spare_timing_extras {} {
  global block spare_timing_bits
  spare_rows_init
  set fields {}
  foreach bit $spare_timing_bits {
    lassign $bit field register index change
    set prefix "u_csr.g_register\[$register\].g_bit\[$index\].g_stored.field_bit"
    set found {}
    foreach inst [$block getInsts] {
      set name [spare_plain_name $inst]
      if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
        set found $inst
        break
      }
    }
    if {$found eq {}} {
      error "spares: no register $prefix"
    }
    dict lappend fields $field [list $found $index $change]
  }
  set extras 0
  dict for {field bits} $fields {
    set gates {}
    set total_x 0
    set total_y 0
    foreach bit $bits {
      lassign $bit register index change
      lassign [spare_centre $register] x y
      incr total_x $x
      incr total_y $y
    }
    set count [llength $bits]
    set made [spare_cluster_add $field {} [expr {$total_x / $count}] [expr {$total_y / $count}]]
    set tie_net [$block findNet spare_${field}_tie]
    foreach bit $bits {
      lassign $bit register index change
      set master [expr {$change eq "set" ? "OR2x2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}]
      set kind [expr {$change eq "set" ? "or2" : "and2"}]
      set gate [odb::dbInst_create $block [spare_master $master] spare_${field}_${kind}_$index]
      spare_place $gate {*}[spare_centre $register]
      spare_tie_inputs $gate $tie_net
      $gate setDoNotTouch 1
      incr extras
    }
  }
  global_connect
  puts "spares: $extras TIMING extras in [dict size $fields] fields"
}

# AREA
proc spare_area_report {} {
  global block
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      set area [expr {$area + double([$box dx]) * [$box dy]}]
      incr count
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spares: %d cells, %.2f um2" $count [expr {$area / $dbu / $dbu}]]
}
