source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The grid covers the cells, so it is drawn only when asked for.
set options {}
if {![setting_from_env PICTURE_GRID 0]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [setting_from_env PICTURE_RESOLUTION 0.15] {*}$options $::env(PICTURE_PNG)
