# Keep-out trial of the abstract

set out $::env(HANDOFF_TRIAL_OUT)
set abstract $::env(HANDOFF_TRIAL_ABSTRACT)
file mkdir $out

# Read the kit and the block's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set qrec [$db findMaster qrec]
if { $qrec == "NULL" } {
  puts "handoff trial: FAIL no macro qrec in $abstract"
  exit 1
}
set block_width [$qrec getWidth]
set block_height [$qrec getHeight]
set site ""
foreach library [$db getLibs] {
  foreach candidate [$library getSites] {
    if { [$candidate getName] == $::env(PLACE_SITE) } {
      set site $candidate
    }
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
puts [format "handoff trial: abstract %s, qrec %.2f x %.2f um" $abstract \
  [expr { $block_width / double($dbu) }] [expr { $block_height / double($dbu) }]]

# Size the monitor as the keep-out, rounded outwards to the site grid as the floorplan does
# HANDOFF_TRIAL_GROW adds sites and rows, to show that a monitor one step too big is refused.
set grow {0 0}
if { [info exists ::env(HANDOFF_TRIAL_GROW)] } {
  set grow $::env(HANDOFF_TRIAL_GROW)
}
lassign $grow grow_sites grow_rows
lassign $::env(QREC_KEEPOUT_SIZE) keepout_width keepout_height
set monitor_width [expr { (int(ceil(round($keepout_width * $dbu) / double($site_width))) + $grow_sites) * $site_width }]
set monitor_height [expr { (int(ceil(round($keepout_height * $dbu) / double($row_height))) + $grow_rows) * $row_height }]

# Write a stand-in monitor that blocks the layers of a small analog macro
set monitor_layers {Metal1 Metal2 Metal3 Metal4}
set width_um [format %.3f [expr { $monitor_width / double($dbu) }]]
set height_um [format %.3f [expr { $monitor_height / double($dbu) }]]
set lef [open $out/monitor.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO qrec_trial_monitor"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE $width_um BY $height_um ;"
puts $lef "  OBS"
foreach layer $monitor_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0 0 $width_um $height_um ;"
}
puts $lef "  END"
puts $lef "END qrec_trial_monitor"
puts $lef "END LIBRARY"
close $lef
read_lef $out/monitor.lef
set monitor [$db findMaster qrec_trial_monitor]
puts "handoff trial: monitor $width_um x $height_um um, obstructions on $monitor_layers"

# Write a top with the pair and a few of the chip's own cells
set cells {}
foreach name {east south west north} {
  lappend cells u_cell_$name
}
set netlist [open $out/qrec_trial.v w]
puts $netlist "module qrec_trial ();"
puts $netlist "  qrec u_qrec ();"
puts $netlist "  qrec_trial_monitor u_monitor ();"
foreach cell $cells {
  puts $netlist "  sg13g2_buf_1 $cell ();"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/qrec_trial.v
link_design qrec_trial

# Make a die with 100 sites and 12 rows of the chip's rows around the block
set margin_x [expr { 100 * $site_width }]
set margin_y [expr { 12 * $row_height }]
set die_x [expr { ($block_width + 2 * $margin_x) / double($dbu) }]
set die_y [expr { ($block_height + 2 * $margin_y) / double($dbu) }]
initialize_floorplan -die_area "0 0 $die_x $die_y" -core_area "0 0 $die_x $die_y" -site $::env(PLACE_SITE)
set block [ord::get_db_block]

# Place the block and the monitor in its south-east corner, both fixed
set block_inst [$block findInst u_qrec]
$block_inst setOrient R0
$block_inst setLocation $margin_x $margin_y
$block_inst setPlacementStatus FIRM
set monitor_inst [$block findInst u_monitor]
set monitor_x [expr { $margin_x + $block_width - $monitor_width }]
$monitor_inst setOrient R0
$monitor_inst setLocation $monitor_x $margin_y
$monitor_inst setPlacementStatus FIRM
puts [format "handoff trial: qrec at (%.2f, %.2f), monitor at (%.2f, %.2f) um" \
  [expr { $margin_x / double($dbu) }] [expr { $margin_y / double($dbu) }] \
  [expr { $monitor_x / double($dbu) }] [expr { $margin_y / double($dbu) }]]

# Drop the chip's cells across the outer edges of the pair
set east [expr { $margin_x + $block_width }]
set north [expr { $margin_y + $monitor_height }]
set starts [list \
  u_cell_east [expr { $east - 2 * $site_width }] [expr { $margin_y + 4 * $row_height }] \
  u_cell_south [expr { $east - 40 * $site_width }] [expr { $margin_y - $row_height / 2 }] \
  u_cell_west [expr { $margin_x - 2 * $site_width }] [expr { $margin_y + 4 * $row_height }] \
  u_cell_north [expr { $east - 2 * $site_width }] [expr { $north - $row_height / 2 }]]
foreach {name x y} $starts {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the chip's cells around the fixed pair and check the placement
set status 0
if { [catch { detailed_placement } message] } {
  puts "check keepout_trial_legalize: FAIL $message"
  set status 1
} else {
  puts "check keepout_trial_legalize: PASS [llength $cells] cells placed around the pair"
}
if { [catch { check_placement -verbose } message] } {
  puts "check keepout_trial_placement: FAIL the placer refuses the pair ($message)"
  set status 1
} else {
  puts "check keepout_trial_placement: PASS the placer accepts the monitor in the corner"
}

# Collect the block's obstructions and pin shapes, power straps included, by layer
proc shapes_by_layer { master x y } {
  set shapes {}
  set boxes [$master getObstructions]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      lappend boxes {*}[$pin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] == "OVERLAP" } {
      continue
    }
    dict lappend shapes [$layer getName] \
      [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $shapes
}
set block_shapes [shapes_by_layer $qrec $margin_x $margin_y]
set monitor_shapes [shapes_by_layer $monitor $monitor_x $margin_y]

# Find the monitor shapes that overlap a shape of the block on the same layer
# Shapes that only touch at the keep-out edge are allowed, as between abutting macros.
set conflicts 0
dict for {layer rects} $monitor_shapes {
  if { ![dict exists $block_shapes $layer] } {
    continue
  }
  set count 0
  foreach rect $rects {
    lassign $rect ax1 ay1 ax2 ay2
    foreach other [dict get $block_shapes $layer] {
      lassign $other bx1 by1 bx2 by2
      if { min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1) } {
        if { $count == 0 } {
          puts [format "handoff trial: %s of the block overlaps the monitor from (%.2f, %.2f) to (%.2f, %.2f) um" $layer \
            [expr { max($ax1, $bx1) / double($dbu) }] [expr { max($ay1, $by1) / double($dbu) }] \
            [expr { min($ax2, $bx2) / double($dbu) }] [expr { min($ay2, $by2) / double($dbu) }]]
        }
        incr count
      }
    }
  }
  if { $count > 0 } {
    puts "handoff trial: $count overlaps on $layer"
    incr conflicts $count
  }
}
if { $conflicts > 0 } {
  puts "check keepout_trial_obstructions: FAIL $conflicts overlaps of the monitor with obstructions, pins or straps of the block"
  set status 1
} else {
  puts "check keepout_trial_obstructions: PASS no obstruction, pin or strap of the block on the monitor's layers [dict keys $monitor_shapes]"
}

# Find shapes of the block on any layer over the monitor
set monitor_box [$monitor_inst getBBox]
set inside {}
dict for {layer rects} $block_shapes {
  foreach rect $rects {
    lassign $rect bx1 by1 bx2 by2
    if { min([$monitor_box xMax], $bx2) > max([$monitor_box xMin], $bx1)
         && min([$monitor_box yMax], $by2) > max([$monitor_box yMin], $by1) } {
      dict incr inside $layer
    }
  }
}
if { [dict size $inside] > 0 } {
  puts "check keepout_trial_corner: FAIL shapes of the block over the monitor: $inside"
  set status 1
} else {
  puts "check keepout_trial_corner: PASS no shape of the block over the monitor on any layer"
}

if { $status != 0 } {
  puts "handoff trial: FAIL"
  exit 1
}
puts "handoff trial: PASS"
