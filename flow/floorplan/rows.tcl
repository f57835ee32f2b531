# Rows around macros and the keep-out

cut_rows -halo_width_x $::env(QREC_HALO_SIDE) -halo_width_y $::env(QREC_HALO_PIN)

# Trim the rows that run into the keep-out or up to it
# The kit's cells draw NWell and pSD past their boundary, so a row ends
# short of the keep-out by that overhang and the clearance that every layer
# keeps, rounded up to whole sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr { round(($::env(QREC_CELL_OVERHANG) + $::env(QREC_KEEPOUT_CLEARANCE)) * $dbu) }]
set trimmed 0
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if { [$keepout xMax] < [$core xMax] || [$keepout yMin] > [$core yMin] } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [$keepout yMax] + $margin || [$box xMax] <= [$keepout xMin] - $margin } {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr { ([$keepout xMin] - $margin - [lindex $origin 0]) / $step }]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step
    }
    incr trimmed
  }
}

puts [format "Rows: %d after cutting, %d trimmed to end %.2f um or more short of the keep-out" \
  [llength [$block getRows]] $trimmed [expr { $margin / double($dbu) }]]
