# SCAN STITCH
# Chains are cut by clock, so that clk and cfg_clk flops never share a chain,
# and then in bands by location. Each band runs east along its lower half and
# back west along its upper half, so both ends lie near the west-edge pins.
proc clock_source {net depth} {
  if {$net eq "NULL" || $depth > 12} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL"} {
        return [clock_source [$pin getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# A first stage of a synchronizer samples an asynchronous input port, directly
# or through buffers.
proc first_sync_stage {flop} {
  global async_input_ports
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_input_ports} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"
        || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet] 0]
  if {$source eq ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend flops_by_clock $source $inst
}

# CHAINS PER CLOCK
# Each clock starts with one chain, and every further chain goes to the clock
# whose chains are longest, which keeps the longest chain as short as can be.
set chain_counts [dict create]
foreach source [dict keys $flops_by_clock] {
  dict set chain_counts $source 1
}
if {[dict size $chain_counts] > $scan_chain_count} {
  error "scan stitch: more clocks than chains"
}
for {set chain [dict size $chain_counts]} {$chain < $scan_chain_count} {incr chain} {
  set longest ""
  foreach source [dict keys $chain_counts] {
    set length [expr {double([llength [dict get $flops_by_clock $source]]) / [dict get $chain_counts $source]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $source
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}

# ORDER BY LOCATION
set chains {}
foreach source [dict keys $flops_by_clock] {
  set flops [lsort -command by_y [dict get $flops_by_clock $source]]
  set count [dict get $chain_counts $source]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {([llength $flops] + $band) / $count}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {[llength $members] / 2}]
    set order [concat [lsort -command by_x [lrange $members 0 [expr {$half - 1}]]] \
      [lreverse [lsort -command by_x [lrange $members $half end]]]]
    if {[llength $order] > 1 && [first_sync_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set total_y 0
    foreach flop $order {
      incr total_y [lindex [$flop getLocation] 1]
    }
    lappend chains [list [expr {$total_y / max(1, [llength $order])}] $source $order]
  }
}

# Chains in order of height take the scan ports in order of pin height.
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pin [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]
  lappend ports [list [[$pin getBBox] yMin] $chain]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

# STITCH
set chain_file [open $result_dir/scan_chains.txt w]
foreach chain_item $chains port_item $ports {
  lassign $chain_item height source order
  set chain [lindex $port_item 1]
  set in_port [$block findBTerm scan_in\[$chain\]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $in_port connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
  }

  # Every SDFH stage inverts. An odd chain ends on an inverter and an even one
  # on a buffer, so scan_out repeats scan_in after as many cycles as flops.
  set end_master [expr {[llength $order] % 2 ? $scan_inverter : $scan_buffer}]
  set out_port [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set old_driver [$iterm getInst]
    set old_master [[$old_driver getMaster] getName]
    $iterm disconnect
    if {[string match BUF* $old_master]} {
      set old_input [[$old_driver findITerm A] getNet]
      odb::dbInst_destroy $old_driver
      if {$old_input ne "NULL" && [llength [$old_input getITerms]] == 1} {
        set tie [[lindex [$old_input getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old_input
        }
      }
    } elseif {[string match TIE* $old_master]} {
      odb::dbInst_destroy $old_driver
    }
  }
  set end_cell [odb::dbInst_create $block [[ord::get_db] findMaster $end_master] scan_out_driver_$chain]
  [$end_cell findITerm A] connect $previous
  [$end_cell findITerm Y] connect $out_net
  set last [lindex $order end]
  $end_cell setLocation {*}[$last getLocation]
  $end_cell setPlacementStatus PLACED

  puts $chain_file "chain $chain clock $source flops [llength $order] end [expr {[llength $order] % 2 ? "inverter" : "buffer"}]"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
  puts "scan stitch: chain $chain on $source, [llength $order] flops"
}
close $chain_file
global_connect
