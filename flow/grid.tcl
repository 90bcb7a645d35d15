# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 and M6 run at the sparse pitch across the select region and at the
# normal pitch elsewhere: three bands a layer, set by offset and strap count.
proc banded_straps {layer strap low high band_low band_high sparse_pitch} {
  lassign $strap width spacing pitch
  set band_low [expr {$low + ceil(($band_low - $low) / $pitch) * $pitch}]
  set band_high [expr {$band_low + ceil(($band_high - $band_low) / $sparse_pitch) * $sparse_pitch}]
  set offset [expr {$pitch / 2.0 - $width - $spacing / 2.0}]
  set bands [list \
    [list 0 $pitch [expr {round(($band_low - $low) / $pitch)}]] \
    [list [expr {$band_low - $low}] $sparse_pitch [expr {round(($band_high - $band_low) / $sparse_pitch)}]] \
    [list [expr {$band_high - $low}] $pitch [expr {int(($high - $band_high - $offset - 2 * $width - $spacing) / $pitch) + 1}]]]
  foreach band $bands {
    lassign $band start band_pitch count
    if {$count > 0} {
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $band_pitch \
        -offset [expr {$start + $offset}] -number_of_straps $count
    }
  }
}
lassign $select_region select_x0 select_y0 select_x1 select_y1
banded_straps M5 $m5_strap $core_llx $core_urx \
  [expr {$core_llx + $select_x0 * ($core_urx - $core_llx)}] \
  [expr {$core_llx + $select_x1 * ($core_urx - $core_llx)}] $select_strap_pitch
banded_straps M6 $m6_strap $core_lly $core_ury \
  [expr {$core_lly + $select_y0 * ($core_ury - $core_lly)}] \
  [expr {$core_lly + $select_y1 * ($core_ury - $core_lly)}] $select_strap_pitch

# Upper straps alternate the rails. M8 runs close to its 1 um spacing limit for
# long wires, because it carries the current between bumps.
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4.0 - $width / 2.0}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAM supply stripes are on M4, and the core M5 straps cross them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [concat $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
