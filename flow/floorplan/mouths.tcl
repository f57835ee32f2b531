# Finger mouths

# Cap the cell density in the spine at the pin-edge corners of each stack's
# inner edge, where the wires of a finger channel turn up or down the spine.
# Cells packed there took the last tracks of these gcells. The back-edge
# corners are capped as well, since the spine's wires past the record 1
# finger took the last vertical track at its back corner once the ring
# reorder window's head select had grown the south spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set depth [expr { round($::env(QREC_MOUTH_DEPTH) * $dbu) }]
set reach [expr { round($::env(QREC_MOUTH_REACH) * $dbu) }]
set density $::env(QREC_MOUTH_DENSITY)

# Find the pin-edge corner of every macro that faces the spine
set corners {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle } {
    set edge [$box xMax]
    set x1 $edge
    set x2 [expr { $edge + $depth }]
  } else {
    set edge [$box xMin]
    set x1 [expr { $edge - $depth }]
    set x2 $edge
  }
  set y [expr { [$inst getOrient] == "MX" ? [$box yMax] : [$box yMin] }]
  lappend corners [list $x1 $x2 $y]

  # The back-edge corner as well, where the spine's wires pass the end of the
  # channel behind the macro
  lappend corners [list $x1 $x2 [expr { [$inst getOrient] == "MX" ? [$box yMin] : [$box yMax] }]]
}

# Skip a corner that another macro stands in front of, as at the inner bank
# of a side-by-side pair
set mouths 0
foreach corner [lsort -unique $corners] {
  lassign $corner x1 x2 y
  set y1 [expr { max([$core yMin], $y - $reach) }]
  set y2 [expr { min([$core yMax], $y + $reach) }]
  set covered 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      set covered 1
      break
    }
  }
  if { $covered } {
    continue
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity [expr { 100.0 * $density }]
  incr mouths
}
puts "Finger mouths: $mouths corners held to [expr { round(100 * $density) }]% density"
