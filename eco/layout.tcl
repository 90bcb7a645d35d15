source flow/config.tcl
set start_db [setting_from_env ECO_START_DB build/pnr/final.odb]
set start_spef [setting_from_env ECO_START_SPEF build/pnr/final.spef]
set patch_file [setting_from_env ECO_PATCH build/eco/patch/patch.tcl]
set chain_file_in [setting_from_env ECO_CHAINS build/pnr/scan_chains.txt]
set clock_tree_built 1
set eco_repair_hold_margin 5   ;# ps, below every 1.0 endpoint, so only new misses are repaired
set eco_register_anchor {u_csr.g_register\[19\]*}
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_isolation_buffer BUFx4f_ASAP7_75t_R
source flow/corners.tcl
read_spef $start_spef

# START STATE
# Every 1.0 cell keeps its place. Fill is taken out and put back at the end.
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}
puts [format "eco: start, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
global_route -start_incremental

# PATCH
# The patch names old nets by a pin that drives them, new nets by name.
set touched_nets [dict create]
set new_cells {}
set clock_pins {}
set scan_enable_pins {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc net_of {kind args} {
  global block
  switch $kind {
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $kind $args"
  }
  return $net
}

proc eco_add_cell {name master_name} {
  global block scan_flop_map new_cells
  if {[regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> flop vt]} {
    set master_name "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

proc eco_connect {inst_name pin_name kind args} {
  global block
  set net [net_of $kind {*}$args]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  touch $net
}

proc eco_clock_pin {inst_name pin_name clock_port} {
  global clock_pins
  lappend clock_pins [list $inst_name $pin_name $clock_port]
}

proc eco_scan_enable_pin {inst_name pin_name} {
  global scan_enable_pins
  lappend scan_enable_pins [list $inst_name $pin_name]
}

proc eco_cut_driver {kind inst_name pin_name} {
  global block cut_places
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  touch [$iterm getNet]
  dict set cut_places [[$iterm getNet] getName] [[$iterm getInst] getLocation]
  $iterm disconnect
}

proc eco_move_pin {inst_name pin_name kind args} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $kind {*}$args]
  $iterm connect $net
  touch $net
}

proc eco_remove_cell {inst_name} {
  global block removed_cells
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells $inst_name
  odb::dbInst_destroy $inst
}

set removed_cells {}
set cut_places [dict create]
source $patch_file

# Nets that the sweep left without pins go too.
set empty_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "eco: patch, [llength $new_cells] cells added, [llength $removed_cells] removed, $empty_nets empty nets removed"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the placed pins it connects to, and the
# legalizer takes it to the nearest free site with every 1.0 cell locked.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The new register's flops and gate go beside the configuration registers,
# where the cfg_clk leaves are. A cell that takes over an old net goes where
# that net's old driver was, and other new logic goes to the mean of the old
# pins it connects to. The register changes only on a write, so its outputs
# take the long wires to the queue.
set anchor_x {}
set anchor_y {}
foreach inst [$block getInsts] {
  if {[string match $eco_register_anchor [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $anchor_x] == 0} {
  error "eco: no cell matches $eco_register_anchor"
}
set anchor_center [list [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}] \
  [expr {[tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y]}]]
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setLocation {*}$anchor_center
    $inst setPlacementStatus PLACED
  }
}

set new_sequential [dict create]
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set new_sequential [$inst getName] 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $cut_places [[$iterm getNet] getName]]} {
      $inst setLocation {*}[dict get $cut_places [[$iterm getNet] getName]]
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [llength [$net getITerms]] > 40
            || [dict exists $new_sequential [[$other getInst] getName]]} {
          continue
        }
        set center [pin_center $other]
        if {$center ne {}} {
          lappend xs [lindex $center 0]
          lappend ys [lindex $center 1]
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

proc lock_start_cells {status} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}

proc legalize_new_cells {} {
  lock_start_cells LOCKED
  detailed_placement
  lock_start_cells PLACED
}
legalize_new_cells

# CLOCK PINS
# A new clock gate joins the tree at the leaf buffer of its clock nearest to it.
foreach item $clock_pins {
  lassign $item inst_name pin_name clock_port
  set inst [$block findInst $inst_name]
  set center [pin_center [$inst findITerm $pin_name]]
  set best ""
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$clock_port" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_center [pin_center $iterm]
        set distance [expr {abs([lindex $driver_center 0] - [lindex $center 0]) + abs([lindex $driver_center 1] - [lindex $center 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net of $clock_port"
  }
  [$inst findITerm $pin_name] connect $best
  touch $best
  puts [format "eco: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# SCAN
# New flops and the new gate take scan_en from the tree net of the nearest
# flop, and the flops join the cfg_clk chain after its nearest member.
proc nearest_flop {center pattern} {
  global block new_cells
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0
        || ![string match $pattern [$inst getName]]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $center 0]) + abs([lindex $location 1] - [lindex $center 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
    lappend scan_enable_pins [list [$inst getName] SE]
  }
}
# Each takes the nearest tree net that still has room under the tree's fanout.
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact $new_cells $inst] < 0} {
    dict set scan_enable_nets [[$pin getNet] getName] [$pin getNet]
  }
}
foreach item $scan_enable_pins {
  lassign $item inst_name pin_name
  set inst [$block findInst $inst_name]
  set location [$inst getLocation]
  set best ""
  dict for {name net} $scan_enable_nets {
    if {[llength [$net getITerms]] - 1 >= $scan_enable_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set other [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $other 0] - [lindex $location 0]) + abs([lindex $other 1] - [lindex $location 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan_en tree net with room for $inst_name"
  }
  [$inst findITerm $pin_name] connect $best
  touch $best
}

# The chain file lists each chain's flops from scan_in to scan_out.
set chains {}
set stream [open $chain_file_in]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+) end (\S+)} $line -> index clock count end]} {
    lappend chains [list $index $clock $end {}]
  } elseif {[string trim $line] ne ""} {
    set chain [lindex $chains end]
    lset chains end 3 [concat [lindex $chain 3] [list [string trim $line]]]
  }
}
close $stream

if {[llength $new_flops] > 0} {
  set xs {}
  set ys {}
  foreach inst $new_flops {
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
  set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  # The anchor is the nearest member of a chain of the new flops' own clock.
  set flop_clock [lindex [lindex $clock_pins 0] 2]
  set anchor ""
  foreach chain $chains {
    if {[lindex $chain 1] ne $flop_clock} {
      continue
    }
    foreach name [lrange [lindex $chain 3] 0 end-1] {
      set inst [$block findInst $name]
      set location [$inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $center 0]) + abs([lindex $location 1] - [lindex $center 1])}]
      if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
        set chain_index [lsearch -exact $chains $chain]
      }
    }
  }
  if {$anchor eq ""} {
    error "eco: no chain of clock $flop_clock"
  }
  set anchor_name [$anchor getName]
  set members [lindex $chains $chain_index 3]
  set position [lsearch -exact $members $anchor_name]
  set next [$block findInst [lindex $members [expr {$position + 1}]]]

  # The new flops run from the anchor outwards, nearest first.
  set order {}
  set from [$anchor getLocation]
  set left $new_flops
  while {[llength $left] > 0} {
    set best ""
    foreach inst $left {
      set location [$inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $from 0]) + abs([lindex $location 1] - [lindex $from 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set from [$best getLocation]
    set left [lsearch -all -inline -not -exact $left $best]
  }

  set scan_net [[$next findITerm SI] getNet]
  touch $scan_net
  [$next findITerm SI] disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $scan_net
    }
    touch $scan_net
  }
  [$next findITerm SI] connect $scan_net

  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  lset chains $chain_index 3 [linsert $members [expr {$position + 1}] {*}$names]
  puts "eco: [llength $order] flops join chain [lindex $chains $chain_index 0] after $anchor_name"
}

set stream [open $result_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock end members
  puts $stream "chain $index clock $clock flops [llength $members] end $end"
  foreach name $members {
    puts $stream "  $name"
  }
}
close $stream
global_connect

# NEW PATHS
# Only what the change needs is repaired: the 1.0 cells are kept from
# resizing, and repair may add buffers on new and touched nets.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched_nets] nets to route again"

# ROUTE AND FILL
# Fill goes in ahead of detailed routing, so that one routing pass sees the
# finished rows.
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $result_dir/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
set antenna_count [check_antennas -report_file $result_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db $result_dir/1_patch.odb

# REPAIR
# The patched layout is extracted and only what the change broke is
# repaired. The 1.0 cells are marked do-not-touch, so repair may buffer their
# nets and resize new cells, and legalization moves only what it adds.
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/1_patch.spef
read_spef $result_dir/1_patch.spef
proc violation_counts {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
lassign [violation_counts] setup_patch hold_patch slew_patch cap_patch
puts [format "eco: patched, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_patch $hold_patch $slew_patch $cap_patch]
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > $result_dir/1_patch_timing.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  >> $result_dir/1_patch_timing.rpt

set repair_needed [expr {$setup_patch < 0 || $hold_patch < $eco_repair_hold_margin || $slew_patch > 0 || $cap_patch > 0}]
if {$repair_needed} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  lock_start_cells LOCKED
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  # An old net that gained new loads and lies on a failing setup path gets a
  # buffer beside those loads, so that its old driver sees one pin again.
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set isolated 0
  for {set round 0} {$round < 4 && [sta::worst_slack -max] < 0} {incr round} {
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [dict exists $new_names [[$iterm getInst] getName]]} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
          continue
        }
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [dict exists $new_names [[$load getInst] getName]]} {
            lappend loads $load
          }
        }
        if {[llength $loads] > 0 && [llength $loads] < [llength [$net getITerms]] - 1} {
          dict set nets [$net getName] $loads
        }
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    dict for {net_name loads} $nets {
      incr isolated
      set pins {}
      foreach load $loads {
        lappend pins [sta::db_to_sta_pin $load]
      }
      set buffer [insert_buffer -buffer_cell $eco_isolation_buffer -load_pins $pins \
        -buffer_name eco1_iso$isolated -net_name eco1_iso_net$isolated]
      dict set new_names [$buffer getName] 1
      puts "eco: isolation buffer $isolated for [llength $loads] new loads of $net_name"
    }
    repair_timing -setup -setup_margin 0
  }

  # Hold misses of the change get delay buffers at their own pins, one at a
  # time, since the hold repair of the whole design buffers far beyond them.
  set hold_count 0
  for {set round 0} {$round < 8} {incr round} {
    set misses [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_repair_hold_margin -group_path_count 100] {
      dict set misses [get_full_name [$path_end pin]] [$path_end pin]
    }
    if {[dict size $misses] == 0} {
      break
    }
    dict for {pin_name pin} $misses {
      incr hold_count
      puts "eco: hold buffer $hold_count at $pin_name"
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
        -buffer_name eco1_hold$hold_count -net_name eco1_hold_net$hold_count
    }
  }
  puts "eco: $hold_count hold buffers"
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $name
    }
  }
  detailed_placement
  lock_start_cells PLACED
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $result_dir/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
  set antenna_count [check_antennas -report_file $result_dir/eco_antenna.rpt]
  puts "eco: repair, [llength $repaired] cells added or resized: [lsort $repaired]"
  puts "eco: $antenna_count antenna violations after repair"
}

# MOVED CELLS
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $resized start cells changed master, $moved moved"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

write_db $result_dir/final.odb
write_def $result_dir/final.def

# PARASITICS AND NETLIST
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef
write_verilog -remove_cells $physical_cells $result_dir/final.v
write_sdc $result_dir/final.sdc

# REPORTS
set report_file $result_dir/eco_timing.rpt
report_clock_skew -digits 1 > $report_file
report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
lassign [violation_counts] setup_final hold_final slew_final cap_final
puts [format "eco: final, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_final $hold_final $slew_final $cap_final]
foreach corner $timing_corners {
  puts [format "eco: %s worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
