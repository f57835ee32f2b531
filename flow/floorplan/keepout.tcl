# Monitor keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# Its width and height are set in um, and rounded outwards to the site grid
lassign $::env(QREC_KEEPOUT_SIZE) keepout_width keepout_height
set x_raw [expr { [$die xMax] - round($keepout_width * $dbu) }]
set y_raw [expr { [$die yMin] + round($keepout_height * $dbu) }]
set x1 [expr { [$core xMin] + int(floor(($x_raw - [$core xMin]) / double($site_width))) * $site_width }]
set y2 [expr { [$core yMin] + int(ceil(($y_raw - [$core yMin]) / double($row_height))) * $row_height }]
set x2 [$die xMax]
set y1 [$die yMin]

# Block placement
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# Block every metal and cut layer
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

puts [format "Keep-out: %.2f %.2f %.2f %.2f um" [expr { $x1 / double($dbu) }] \
  [expr { $y1 / double($dbu) }] [expr { $x2 / double($dbu) }] [expr { $y2 / double($dbu) }]]
