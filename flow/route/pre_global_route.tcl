# Gaps between side-by-side macros

# Block Metal2 to Metal4 in the narrow gap between two macros that stand side
# by side in a bank finger. The gap holds no cell, and the few tracks in it
# only draw nets that global routing then overfills.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set widest [expr { round(4 * $::env(QREC_HALO_SIDE) * $dbu) }]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set gaps 0
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr { [$east_box xMin] - [$west_box xMax] }]
    if { $gap <= 0 || $gap > $widest || [$east_box yMin] != [$west_box yMin] } {
      continue
    }
    foreach layer {Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$west_box xMax] [$west_box yMin] \
        [$east_box xMin] [$west_box yMax]
    }
    incr gaps
  }
}
puts "Macro gaps: $gaps blocked on Metal2 to Metal4"

# Remove the congestion reports of an earlier run
# The router writes a congestion report only while gcell edges are over their
# capacity, so a report left from an earlier run would be counted again.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
