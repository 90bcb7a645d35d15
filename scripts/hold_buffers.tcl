# Where the ECO stage's hold buffers sit and why.
# HOLD_MODE=endpoints, on the routed database ahead of the ECO stage (4_route.odb with its SPEF):
#   writes every timing endpoint whose hold slack lies under HOLD_MARGIN ps at each corner, and the
#   names of all instances, so that the ECO's new cells can be told apart.
# HOLD_MODE=buffers, on the ECO stage's database (5_eco.odb):
#   follows each new buffer forward to the endpoints that it delays, joins them with the slacks
#   written before, and writes a summary by endpoint kind, clock, corner and slack band.
source flow/config.tcl
set thread_count 4
set mode [setting_from_env HOLD_MODE endpoints]
set out_dir [setting_from_env HOLD_OUT $result_dir/hold_buffers]
set margin [setting_from_env HOLD_MARGIN $eco_hold_margin]
# Endpoints are listed up to HOLD_LIST ps, so that a buffer whose endpoint had more slack than the margin
# before the ECO still finds its slack.
set list_limit [setting_from_env HOLD_LIST 60]
file mkdir $out_dir

if {$mode eq "endpoints"} {
  set start_db [setting_from_env HOLD_DB $result_dir/4_route.odb]
  set clock_tree_built 1
  source flow/corners.tcl
  # HOLD_PARASITICS=spef reads the extracted wires; placement or global_routing gives the resizer's estimates.
  set parasitics [setting_from_env HOLD_PARASITICS spef]
  if {$parasitics eq "spef"} {
    read_spef [setting_from_env HOLD_SPEF [file rootname $start_db].spef]
  } elseif {$parasitics eq "global_routing"} {
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -$parasitics
  }

  set out [open $out_dir/endpoints.tsv w]
  puts $out "corner\tclock\tendpoint\tcell\tslack_ps"
  set listed 0
  foreach corner $timing_corners {
    with_output_to_variable text {
      report_checks -path_delay min -scene $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $list_limit -format end -digits 2
    }
    set group ""
    set unread 0
    foreach line [split $text \n] {
      if {[regexp {^min_delay/hold group (\S+)} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) \((\S+)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> end cell slack]} {
        puts $out "$corner\t$group\t$end\t$cell\t$slack"
        incr listed
      } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
        incr unread
        puts "hold buffers: unread line: $line"
      }
    }
    if {$unread > 0} {
      error "hold buffers: $unread endpoint lines of $corner not read"
    }
  }
  close $out
  set out [open $out_dir/instances.txt w]
  foreach inst [$block getInsts] {
    puts $out [$inst getName]
  }
  close $out
  puts "hold buffers: $listed endpoint slacks under $list_limit ps in $out_dir/endpoints.tsv"
  exit
}

if {$mode ne "buffers"} {
  error "hold buffers: HOLD_MODE is endpoints or buffers, not $mode"
}

# THE ECO'S NEW BUFFERS
set start_db [setting_from_env HOLD_DB $result_dir/5_eco.odb]
source flow/corners.tcl
foreach file {endpoints.tsv instances.txt} {
  if {![file exists $out_dir/$file]} {
    error "hold buffers: no $out_dir/$file; run HOLD_MODE=endpoints first"
  }
}
set old [dict create]
set in [open $out_dir/instances.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set old $name 1
}
close $in
set slacks [dict create]
set in [open $out_dir/endpoints.tsv]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] corner clock end cell slack
  dict set slacks $end $corner [list $clock $slack]
}
close $in

set new_buffers [dict create]
set new_other 0
foreach inst [$block getInsts] {
  if {[dict exists $old [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    dict set new_buffers [$inst getName] $inst
  } else {
    incr new_other
  }
}

# The endpoints that a new buffer delays: the inputs behind it that are not new buffers themselves.
proc buffer_loads {inst} {
  global new_buffers
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[dict exists $new_buffers [$load getName]]} {
        lappend loads {*}[buffer_loads $load]
      } else {
        lappend loads [list [string map {\\ {}} [$load getName]]/[[$sink getMTerm] getName] [[$load getMaster] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list [string map {\\ {}} [$bterm getName]] port]
    }
  }
  return $loads
}

proc endpoint_kind {pin cell} {
  global sram_master
  set name [lindex [split $pin /] end]
  if {$cell eq "port"} {
    return "output port"
  }
  if {$cell eq $sram_master} {
    return "SRAM [regsub {\[[0-9]+\]$} $name {}]"
  }
  switch -glob -- $name {
    D {return "register D"}
    SI {return "scan SI"}
    SE {return "scan SE"}
    default {return "other $cell/$name"}
  }
}

# Each buffer counts once, at the first endpoint it reaches; the summary keys are endpoint kind, worst corner
# and slack band ahead of the ECO stage.
proc band {slack} {
  global margin hold_margin list_limit
  if {$slack eq ""} {
    return "$list_limit ps or more"
  } elseif {$slack < 0} {
    return "below 0 ps"
  } elseif {$slack < $hold_margin} {
    return "0 to $hold_margin ps"
  } elseif {$slack < $margin} {
    return "$hold_margin to $margin ps"
  } elseif {$slack < 2 * $margin} {
    return "$margin to [expr {2 * $margin}] ps"
  }
  return "[expr {2 * $margin}] to $list_limit ps"
}

set rows [dict create]
set endpoints [dict create]
set out [open $out_dir/buffers.tsv w]
puts $out "buffer\tcell\tendpoint\tendpoint_cell\tkind\tclock\tworst_corner\tslack_ps\tslacks"
dict for {name inst} $new_buffers {
  set loads [buffer_loads $inst]
  if {![llength $loads]} {
    error "hold buffers: $name drives no input"
  }
  # The buffer's endpoint is the load with the least hold slack before the ECO.
  set best ""
  foreach load $loads {
    lassign $load pin cell
    set worst ""
    set worst_corner ""
    set clock ""
    set text {}
    foreach corner $timing_corners {
      if {[dict exists $slacks $pin $corner]} {
        lassign [dict get $slacks $pin $corner] clock slack
        lappend text "$corner $slack"
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_corner $corner
        }
      }
    }
    set row [list $pin $cell [endpoint_kind $pin $cell] $clock $worst_corner $worst [join $text ,]]
    if {$best eq "" || ($worst ne "" && ([lindex $best 5] eq "" || $worst < [lindex $best 5]))} {
      set best $row
    }
  }
  lassign $best pin cell kind clock corner slack text
  puts $out [join [list $name [[$inst getMaster] getName] $pin $cell $kind $clock $corner $slack $text] \t]
  set key [list $kind [expr {$corner eq "" ? "-" : $corner}] [band $slack]]
  dict incr rows $key
  dict set endpoints $key $pin 1
}
close $out

set report [open $out_dir/summary.rpt w]
puts $report [format "hold buffers: %d new buffers in %s (%d other new cells), margin %s ps at the ECO stage" \
  [dict size $new_buffers] [file tail $start_db] $new_other $margin]
puts $report [format "%-28s %-6s %-34s %8s %10s" kind corner "slack before the ECO" buffers endpoints]
foreach key [lsort [dict keys $rows]] {
  lassign $key kind corner band
  puts $report [format "%-28s %-6s %-34s %8d %10d" $kind $corner $band [dict get $rows $key] \
    [dict size [dict get $endpoints $key]]]
}
close $report
set in [open $out_dir/summary.rpt]
puts [read $in]
close $in
