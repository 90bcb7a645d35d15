source flow/config.tcl
set metal_dir [setting_from_env METAL_DIR build/g7500m/pnr]
set base_dir [setting_from_env METAL_BASE_DIR build/g7500s/pnr]
set metal_step [setting_from_env METAL_STEP edit]
file mkdir $metal_dir

proc plan {} {
  global metal_dir metal_plan
  source $metal_dir/plan.tcl
  return $metal_plan
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Moves a pin to a net, and says which net it left.
# Spares and their tie nets are marked do-not-touch in the base, so the mark is lifted for the move
# and set again.
proc move_pin {inst_name pin_name net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set new [find_net $net_name]
  set marks [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$new isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $new setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  lassign $marks inst_mark old_mark new_mark
  $inst setDoNotTouch $inst_mark
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_mark
  }
  $new setDoNotTouch $new_mark
  return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

switch $metal_step {
  edit {
    # BASE
    # The change starts only from a rebuild of 2.1 that matches its pinned digests.
    if {[catch {exec python3 scripts/base_digest.py check g7500/base_2.1.csv \
        --file macrame_msch.def=$base_dir/final.def --file macrame_msch.v=$base_dir/final.v \
        --file macrame_msch.gds=$base_dir/final.gds} result]} {
      puts $result
      error "metal: the 2.1 layout does not match g7500/base_2.1.csv"
    }
    puts [lindex [split $result \n] end]

    set start_db $base_dir/final.odb
    set clock_tree_built 1
    source flow/corners.tcl
    read_spef $base_dir/final.spef
    puts [format "metal: start, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    set cells_before [llength [$block getInsts]]

    # REWIRING
    # Each changed bit's D pin moves to its extra, whose inputs leave the tie for the old D net and
    # the reset of the needed polarity.
    set plan [plan]
    foreach gate [dict get $plan made] {
      set name [dict get $gate gate]
      dict for {pin net} [dict get $gate inputs] {
        set left [move_pin $name $pin $net]
        puts "metal: $name/$pin from $left to $net"
      }
      move_pin $name Y [dict get $gate output]
    }
    foreach bit [dict get $plan bits] {
      set spare [dict get $bit spare]
      move_pin [dict get $bit flop] D [dict get $bit new_d]
      move_pin $spare A [dict get $bit old_d]
      move_pin $spare B [dict get $bit reset]
      move_pin $spare Y [dict get $bit new_d]
    }
    if {[llength [$block getInsts]] != $cells_before} {
      error "metal: the cell count changed"
    }
    puts "metal: [llength [dict get $plan bits]] bits rewired, [llength [dict get $plan made]] reset gates"
    write_def $metal_dir/edited.def
  }

  route {
    # SCRATCH SESSION
    # Read from the DEF. Every net that keeps its routing is held as special wiring, so that the router
    # draws only the new branches, each as a net of its own, on M1 to M4.
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $sram_lef
    read_def $metal_dir/pruned.def
    set block [ord::get_db_block]
    set_thread_count $thread_count
    source $metal_dir/branches.tcl
    set routed [dict create]
    foreach name [dict get $jobs route] {
      dict set routed $name 1
    }

    set held 0
    foreach net [$block getNets] {
      if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            lassign [$shape getViaXY] x y
            if {$via ne "NULL"} {
              odb::dbSBox_create $swire $via $x $y NONE
            } else {
              odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
          } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          }
        }
        odb::dbWire_destroy $wire
        incr held
      }
      $net setSpecial
    }
    puts "metal: $held nets held"

    # TAPS
    # A branch of a net that keeps its routing ends on a pin drawn over the via that will join it to
    # the net's own wire.
    foreach tap [dict get $jobs taps] {
      set net [find_net [dict get $tap branch]]
      $net clearSpecial
      foreach pin [dict get $tap pins] {
        lassign $pin inst_name pin_name
        set iterm [[find_inst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $net
      }
      set term [odb::dbBTerm_create $net [dict get $tap branch]]
      $term setIoType INPUT
      set pin [odb::dbBPin_create $term]
      lassign [dict get $tap box] x0 y0 x1 y1
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer [dict get $tap layer]] $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
    }
    foreach name [dict get $jobs route] {
      [find_net $name] clearSpecial
    }

    set_routing_layers -signal M2-M4
    global_route -verbose
    detailed_route -output_drc $metal_dir/branches_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 \
      -or_seed $route_seed -verbose 1
    write_def $metal_dir/branches.def
  }

  import {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $sram_lef
    read_def $metal_dir/spliced.def
    write_db $metal_dir/spliced.odb
  }

  finish {
    set start_db $metal_dir/spliced.odb
    set clock_tree_built 1
    source flow/corners.tcl
    set antenna_count [check_antennas -report_file $metal_dir/final_antenna.rpt]
    puts "metal: $antenna_count antenna violations"
    write_db $metal_dir/final.odb
    write_def $metal_dir/final.def

    # PARASITICS AND NETLIST
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $metal_dir/final.spef
    read_spef $metal_dir/final.spef
    write_verilog -remove_cells $physical_cells $metal_dir/final.v

    # REPORTS
    set report_file $metal_dir/final_timing.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count $report_path_count -format end -digits 1 > $report_file
    report_checks -path_delay min -sort_by_slack -group_path_count $report_path_count -format end -digits 1 >> $report_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
    foreach corner $timing_corners {
      puts [format "metal: %s worst setup %.1f ps, worst hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    foreach bit [dict get [plan] bits] {
      report_checks -path_delay min_max -through [[find_inst [dict get $bit spare]] findITerm Y] -format end \
        -digits 1 >> $metal_dir/metal_paths.rpt
    }
  }
}
