# Die and core size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(QREC_UTILIZATION)
set aspect $::env(QREC_ASPECT)
lassign $::env(QREC_CORE_MARGIN) margin_x margin_y

# Remove dead logic and synthesis buffers first, as the floorplan step does,
# so that the count matches the netlist that is placed
eliminate_dead_logic
remove_buffers

# Find the placement site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } { break }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Sum cell and macro areas
set scan_master [[ord::get_db] findMaster $::env(QREC_SCAN_FLOP)]
set scan_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu) }]
set flop_names {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flop_names [[sta::sta_to_db_inst $cell] getName] 1
}
# The floorplan gives every tie load its own tie cell, so count them that way
set tie_cells [dict create [lindex $::env(TIELO_CELL_AND_PORT) 0] 1 [lindex $::env(TIEHI_CELL_AND_PORT) 0] 1]
set tie_count 0
set cell_count 0
set flop_count 0
set logic_area 0.0
set flop_area 0.0
set macro_count 0
set macro_area 0.0
set single_port_height 0.0
set two_port_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    incr macro_count
    set macro_area [expr { $macro_area + $area }]
    set height [expr { [$master getHeight] / double($dbu) }]
    if { [string match *_2P_* [$master getName]] } {
      set two_port_height [expr { max($two_port_height, $height) }]
    } else {
      set single_port_height [expr { max($single_port_height, $height) }]
    }
  } elseif { [dict exists $flop_names [$inst getName]] } {
    incr flop_count
    set flop_area [expr { $flop_area + $scan_area }]
  } elseif { [dict exists $tie_cells [$master getName]] } {
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set loads [expr { [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1 }]
      }
    }
    incr tie_count [expr { max($loads, 1) }]
    set logic_area [expr { $logic_area + max($loads, 1) * $area }]
  } else {
    incr cell_count
    set logic_area [expr { $logic_area + $area }]
  }
}
set total_area [expr { $logic_area + $flop_area + $macro_area }]
set core_target [expr { $total_area / $utilization }]

# Solve (W - 2mx)(W / a - 2my) = core area for a die of aspect a
set b [expr { 2.0 * ($margin_x + $aspect * $margin_y) }]
set c [expr { 4.0 * $margin_x * $margin_y - $core_target }]
set die_height [expr { ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]

# Round the core to whole rows and sites, or keep the frozen outline's
if { [info exists ::env(QREC_CORE_ROWS)] && $::env(QREC_CORE_ROWS) != "" } {
  set rows $::env(QREC_CORE_ROWS)
} else {
  set rows [expr { round(($die_height - 2 * $margin_y) / $row_height) }]
}
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]
if { [info exists ::env(QREC_CORE_SITES)] && $::env(QREC_CORE_SITES) != "" } {
  set sites $::env(QREC_CORE_SITES)
} else {
  set sites [expr { round(($aspect * $die_height - 2 * $margin_x) / $site_width) }]
}
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]
set core_area [expr { $core_width * $core_height }]

# Keep-out at the south-east corner, rounded outwards to the site grid as
# flow/floorplan/keepout.tcl does, in whole sites and rows
lassign $::env(QREC_KEEPOUT_SIZE) keepout_width keepout_height
set keepout_x [expr { $margin_x + floor(($die_width - $keepout_width - $margin_x) / $site_width + 1e-6) * $site_width }]
set keepout_y [expr { $margin_y + ceil(($keepout_height - $margin_y) / $row_height - 1e-6) * $row_height }]

# Check that the comb fits
set channels [lrepeat 5 $::env(QREC_FINGER_CHANNEL)]
if { [info exists ::env(QREC_FINGER_CHANNELS)] && $::env(QREC_FINGER_CHANNELS) != "" } {
  set channels $::env(QREC_FINGER_CHANNELS)
}
lassign $channels south_channel middle_channel north_channel east_channel fifo_channel
set west_height [expr { 6 * $single_port_height + $south_channel + $middle_channel + $north_channel }]
set east_height [expr { $keepout_y - $margin_y + 2 * $single_port_height + $east_channel
                        + 2 * $two_port_height + $fifo_channel }]
if { $west_height > $core_height || $east_height > $core_height } {
  utl::error FLW 901 "Core height $core_height um is too low for the macro stacks (west $west_height um, east $east_height um)."
}

# Write the figures
set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report "# figure value unit"
puts $report [format "logic_cells %d count" $cell_count]
puts $report [format "tie_cells %d count" $tie_count]
puts $report [format "logic_and_tie_area %.1f um2" $logic_area]
puts $report [format "flops %d count" $flop_count]
puts $report [format "flop_area_as_scan %.1f um2" $flop_area]
puts $report [format "scan_flop_area %.3f um2" $scan_area]
puts $report [format "macros %d count" $macro_count]
puts $report [format "macro_area %.1f um2" $macro_area]
puts $report [format "total_area %.1f um2" $total_area]
puts $report [format "target_utilization %.4f ratio" $utilization]
puts $report [format "die_width %.3f um" $die_width]
puts $report [format "die_height %.3f um" $die_height]
puts $report [format "core_llx %.3f um" $margin_x]
puts $report [format "core_lly %.3f um" $margin_y]
puts $report [format "core_urx %.3f um" [expr { $margin_x + $core_width }]]
puts $report [format "core_ury %.3f um" [expr { $margin_y + $core_height }]]
puts $report [format "core_area %.1f um2" $core_area]
puts $report [format "utilization %.4f ratio" [expr { $total_area / $core_area }]]
puts $report [format "aspect %.5f ratio" [expr { $die_width / $die_height }]]
puts $report [format "keepout_llx %.3f um" $keepout_x]
puts $report [format "keepout_lly 0.000 um"]
puts $report [format "keepout_urx %.3f um" $die_width]
puts $report [format "keepout_ury %.3f um" $keepout_y]
close $report
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr { 100.0 * $total_area / $core_area }]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
