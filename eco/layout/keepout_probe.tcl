# Keep-out probe on a final database

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/legalize.tcl

read_db $::env(QREC_PROBE_SOURCE)/6_final.odb
source $::env(FASTROUTE_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set status 0

proc probe_report { name ok detail } {
  puts "check $name: [expr { $ok ? {PASS} : {FAIL} }] $detail"
  if { !$ok } {
    set ::status 1
  }
}

proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

# Read the keep-out from the floorplan's figures
set handle [open $::env(QREC_PROBE_SIZE)]
foreach line [split [read $handle] "\n"] {
  if { [llength $line] == 3 && [string index $line 0] != "#" } {
    set figure([lindex $line 0]) [lindex $line 1]
  }
}
close $handle
set x1 [expr { round($figure(keepout_llx) * $dbu) }]
set y1 [expr { round($figure(keepout_lly) * $dbu) }]
set x2 [expr { round($figure(keepout_urx) * $dbu) }]
set y2 [expr { round($figure(keepout_ury) * $dbu) }]

proc covers { box } {
  expr { [$box xMin] <= $::x1 && [$box yMin] <= $::y1 && [$box xMax] >= $::x2 && [$box yMax] >= $::y2 }
}

# Take the fence away, for the planted fault
if { [info exists ::env(QREC_PROBE_STRIP)] && $::env(QREC_PROBE_STRIP) } {
  foreach blockage [$block getBlockages] {
    if { [covers [$blockage getBBox]] } {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach obstruction [$block getObstructions] {
    if { [covers [$obstruction getBBox]] } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "keepout probe: the keep-out's blockages taken out of the database"
}

# Count the fence that the database holds
set placement 0
foreach blockage [$block getBlockages] {
  if { [covers [$blockage getBBox]] && ![$blockage isSoft] } {
    incr placement
  }
}
set layers {}
foreach layer [[$db getTech] getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    lappend layers [$layer getName]
  }
}
set fenced {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [covers $box] } {
    lappend fenced [[$box getTechLayer] getName]
  }
}
set open [lmap name $layers { expr { $name in $fenced ? [continue] : $name } }]
probe_report eco_keepout_fence [expr { $placement > 0 && [llength $open] == 0 }] \
  "[um [expr { $x2 - $x1 }]] x [um [expr { $y2 - $y1 }]] um, placement [expr { $placement ? {blocked} : {open} }],\
  [expr { [llength $layers] - [llength $open] }] of [llength $layers] routing and cut layers obstructed\
  [expr { [llength $open] ? "(open: $open)" : {} }]"

# Ask the legalizer for a new cell 5 um inside the corner
set master [$db findMaster $::env(QREC_PROBE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed [odb::dbInst_create $block $master keepout_probe_placed]
set want_x [expr { $x1 + round(5 * $dbu) }]
set want_y [expr { $y1 + ($y2 - $y1) / 2 / $row_height * $row_height }]
$placed setLocation $want_x $want_y
$placed setPlacementStatus PLACED
if { [catch { legalize [list $placed] } message] } {
  probe_report eco_keepout_placement 1 "the legalizer refused a cell at ([um $want_x], [um $want_y]) um: $message"
} else {
  set box [$placed getBBox]
  set margin [expr { round(($::env(QREC_CELL_OVERHANG) + $::env(QREC_KEEPOUT_CLEARANCE)) * $dbu) }]
  set near [expr { [$box xMax] > $x1 - $margin && [$box yMin] < $y2 + $margin }]
  probe_report eco_keepout_placement [expr { !$near }] \
    "a cell asked for at ([um $want_x], [um $want_y]) um was placed at ([um [$box xMin]], [um [$box yMin]]) um,\
    east edge [um [expr { $x1 - [$box xMax] }]] um west of the keep-out (at least [um $margin] um)"
}

# Route a net to a cell set by hand in the middle of the corner
# An ECO that places by hand passes the legalizer, so the router must be the
# one to refuse the corner.
set fixed [odb::dbInst_create $block $master keepout_probe_fixed]
$fixed setLocation [expr { ($x1 + $x2) / 2 }] $want_y
$fixed setPlacementStatus FIRM
set net [odb::dbNet_create $block keepout_probe_net]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  if { [$mterm getIoType] == "OUTPUT" } {
    [$placed findITerm [$mterm getName]] connect $net
  } else {
    [$fixed findITerm [$mterm getName]] connect $net
  }
}
global_connect
global_route -start_incremental
set report $::env(REPORTS_DIR)/8_keepout_probe_congestion.rpt
file delete -force $report
set routed [catch { global_route -end_incremental -congestion_report_file $report } message]

# Count the congested gcell edges in the corner. The report can also hold
# markers of the base's own route elsewhere, which are left out.
set edges 0
if { [file exists $report] } {
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- llx lly urx ury} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    if { $urx * $dbu > $x1 && $llx * $dbu < $x2 && $ury * $dbu > $y1 && $lly * $dbu < $y2 } {
      incr edges
    }
  }
}
if { $routed } {
  probe_report eco_keepout_routing 1 "the router refused the net to the cell in the corner: [lindex [split $message \n] 0]"
} else {
  probe_report eco_keepout_routing [expr { $edges > 0 }] \
    "the net to the cell in the corner left $edges gcell edges in the keep-out over their capacity"
}

if { $status } {
  utl::error FLW 990 "The final database does not fence an ECO out of the keep-out."
}
puts "keepout probe: the final database fences an ECO out of the keep-out"
