# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with the same
# pins. DFFHQx4 has no scan twin with Q, so its SDFHx4 drives the old Q net
# through an inverter. SI stays open until the chains are stitched.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> flop vt]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    error "scan swap: $master_name on [$inst getName] has no scan flop"
  }
  set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$output_pin eq "QN"} {
    if {$output_net ne "NULL"} {
      [$scan_flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $inverted behind an inverter"
