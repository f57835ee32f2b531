# Rows around macros and the keep-out

cut_rows -halo_width_x $::env(QREC_HALO_SIDE) -halo_width_y $::env(QREC_HALO_PIN)

# Trim the rows that run into the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if { [$keepout xMax] < [$core xMax] || [$keepout yMin] > [$core yMin] } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [$keepout yMax] || [$box xMax] <= [$keepout xMin] } {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr { ([$keepout xMin] - [lindex $origin 0]) / [$site getWidth] }]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

puts "Rows: [llength [$block getRows]] after cutting"
