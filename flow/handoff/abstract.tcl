# Abstract and pin order

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "handoff abstract: %s, die %.2f x %.2f um" [$block getName] \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]

# Find the monitor keep-out at the south-east corner of the die
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] } {
    set keepout $box
  }
}
if { $keepout == "" } {
  puts "handoff abstract: FAIL no keep-out at the south-east corner"
  exit 1
}
set keepout_x [expr { [$keepout xMin] / double($dbu) }]
set keepout_y [expr { [$keepout yMax] / double($dbu) }]

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/qrec.lef.full

# Open the keep-out in every obstruction that covers the die
# The block has no cell, wire, strap or pin there, and the chip places the monitor in it.
# The OVERLAP shapes give the outline as an L around the corner, because a placer
# otherwise takes SIZE as the outline and refuses the monitor there.
set full [format "RECT  0 0 %s %s ;" [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set source [open $out/qrec.lef.full r]
set lef [open $out/qrec.lef w]
set opened 0
set outlined 0
while { [gets $source line] >= 0 } {
  if { [string trim $line] == "OBS" } {
    puts $lef $line
    puts $lef "    LAYER OVERLAP ;"
    puts $lef [format "     RECT  0 0 %s %s ;" $keepout_x [expr { [$die yMax] / double($dbu) }]]
    puts $lef [format "     RECT  %s %s %s %s ;" $keepout_x $keepout_y \
      [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
    incr outlined
  } elseif { [string trim $line] == $full } {
    set indent [string range $line 0 [expr { [string first RECT $line] - 1 }]]
    puts $lef [format "%sRECT  0 0 %s %s ;" $indent $keepout_x [expr { [$die yMax] / double($dbu) }]]
    puts $lef [format "%sRECT  %s %s %s %s ;" $indent $keepout_x $keepout_y \
      [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
    incr opened
  } else {
    puts $lef $line
  }
}
close $source
close $lef
file delete $out/qrec.lef.full
if { $opened == 0 } {
  puts "handoff abstract: FAIL no obstruction over the whole die in the abstract"
  exit 1
}
if { $outlined != 1 } {
  puts "handoff abstract: FAIL $outlined OBS sections in the abstract, one expected"
  exit 1
}
puts [format "handoff abstract: qrec.lef written, keep-out from %.2f %.2f to the south-east corner open on %d layers and cut from the outline" \
  $keepout_x $keepout_y $opened]

# Collect each signal pin's shape and the edge it sits on
set rows {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$term getBPins]
  if { [llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1 } {
    puts "handoff abstract: FAIL [$term getName] has [llength $pins] pins, one shape expected"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box yMin] == [$die yMin] } {
    set edge south
    set along $x
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set along $x
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
    set along $y
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set along $y
  } else {
    puts "handoff abstract: FAIL [$term getName] is on no edge of the die"
    exit 1
  }
  lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

# Number the pins along each edge, from west to east and from south to north
set csv [open $out/qrec_pins.csv w]
puts $csv "# Pin order of qrec, written by flow/handoff/abstract.tcl (make handoff); positions in um from the die origin"
puts $csv "pin,direction,edge,order,layer,x,y"
foreach edge {south east north west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    incr order
    puts $csv [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge $order $layer \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  puts "handoff abstract: $order pins on the $edge edge"
}
close $csv
puts "handoff abstract: [llength $rows] signal pins in qrec_pins.csv"
