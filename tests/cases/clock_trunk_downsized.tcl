# Copies a database with the buffer below the clk root buffer swapped for the
# kit's weakest buffer, which leaves its trunk net far over the slew limit.
set weak_master HB1xp67_ASAP7_75t_R

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

proc buffer_loads {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  return [lsort $buffers]
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_trunk_downsized: no net on the clk port"
}
set root_name [lindex [buffer_loads [$port getNet]] 0]
if {$root_name eq ""} {
  error "clock_trunk_downsized: the clk port drives no buffer"
}
set root [$block findInst $root_name]
set root_output [[$root findITerm Y] getNet]
set target_name [lindex [buffer_loads $root_output] 0]
if {$target_name eq ""} {
  error "clock_trunk_downsized: the root buffer $root_name drives no buffer"
}

set target [$block findInst $target_name]
set old_master [[$target getMaster] getName]
$target swapMaster [[ord::get_db] findMaster $weak_master]
set net [[$target findITerm Y] getNet]
write_db $::env(CLOCK_CASE_DB)

set channel [open $::env(CLOCK_CASE_NOTE) w]
puts $channel "$target_name $old_master $weak_master [$net getName]"
close $channel
puts "clock_trunk_downsized: $target_name from $old_master to $weak_master, driving [$net getName]"
