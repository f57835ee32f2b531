# Congestion picture

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram/$cell.lef
}
read_def $::env(DEF_FILE)

# Mark the gcells that the router's congestion report lists, if there is
# one, as TopMetal2 obstructions of this picture's own session
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marker_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set markers 0
if { [info exists ::env(CONGESTION_REPORT)] && [file exists $::env(CONGESTION_REPORT)] } {
  set handle [open $::env(CONGESTION_REPORT)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      odb::dbObstruction_create $block $marker_layer [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
        [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
      incr markers
    }
  }
  close $handle
}
puts "congestion picture: $markers gcells over their derated capacity marked"

set area {}
if { [info exists ::env(IMAGE_AREA)] } {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width 1200 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(IMAGE_FILE)
