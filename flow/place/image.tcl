# Placed layout picture

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram/$cell.lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, pins and blockages, and leave the supply grid out
# IMAGE_AREA (x0 y0 x1 y1 in um) limits the picture to part of the die.
set area {}
if { [info exists ::env(IMAGE_AREA)] } {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width 1600 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
