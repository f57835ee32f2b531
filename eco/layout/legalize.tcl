# Legalizing new cells in a routed layout

# Legalize the new cells alone
# Fill is taken out around them, and every other cell is locked for the
# legalizer and unlocked after it, so that no routed neighbour moves.
proc legalize { cells } {
  global block dbu
  set reach [expr { round($::env(QREC_HOLDOFF_FILL_REACH) * $dbu) }]
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr { $x - $reach }] [expr { $y - $reach }] [expr { $x + $reach }] [expr { $y + $reach }]]
  }
  set fill 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(FILL_CELLS) } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr fill
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $cells $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "holdoff: [llength $cells] cells legalized, $fill fill cells taken out"
}
