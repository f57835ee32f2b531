# Pin sides

source $::env(FLOW_SCRIPTS)/floorplan/comb.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set margin [expr { 10 * $dbu }]

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

# Find the inner edges of both stacks, at the south and at the north
set west_edge [$die xMin]
set east_edge [$die xMax]
set north_west_edge [$die xMin]
set north_east_edge [$die xMax]
set north_limit [expr { ([$die yMin] + [$die yMax]) / 2 }]
foreach inst [dict values [qrec_macro_roles]] {
  set box [$inst getBBox]
  set north [expr { [$box yMin] > $north_limit }]
  if { [$box xMax] < $middle } {
    set west_edge [expr { max($west_edge, [$box xMax]) }]
    if { $north } { set north_west_edge [expr { max($north_west_edge, [$box xMax]) }] }
  } else {
    set east_edge [expr { min($east_edge, [$box xMin]) }]
    if { $north } { set north_east_edge [expr { min($north_east_edge, [$box xMin]) }] }
  }
}

# Find the keep-out from its placement blockage
set keepout_edge [$die xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin] } {
    set keepout_edge [$box xMin]
  }
}

# South edge: streams 0 and 1, the core clock, reset and test pins at the middle
# of the spine, then streams 2 and 3 up to the keep-out
set south_start [expr { $west_edge + $margin }]
set south_end [expr { $keepout_edge - $margin }]
set spine_middle [expr { ($west_edge + $east_edge) / 2 }]
set control_start [expr { $spine_middle - 25 * $dbu }]
set control_end [expr { $spine_middle + 25 * $dbu }]
set west_split [expr { ($south_start + $control_start) / 2 }]
set east_split [expr { ($control_end + $south_end) / 2 }]
set bands [list $south_start $west_split $control_start $control_end $east_split $south_end]
if { [lsort -integer $bands] != $bands } {
  utl::error FLW 931 "South pin bands are out of order: [lmap value $bands {um $value}] um."
}

foreach stream {0 1 2 3} first {0 1 3 4} {
  set start [um [lindex $bands $first]]
  set end [um [lindex $bands [expr { $first + 1 }]]]
  set names [concat [port_names ev${stream}_data*] ev${stream}_valid ev${stream}_ready]
  set_io_pin_constraint -group -order -pin_names $names -region bottom:$start-$end
}
set control [concat clk_core rst_core_n scan_en scan_mode [port_names scan_in*]]
set_io_pin_constraint -group -order -pin_names $control \
  -region bottom:[um $control_start]-[um $control_end]

# North edge over the spine: the hit stream in bit order, then the link clock,
# reset and scan outputs
set north_start [um [expr { $north_west_edge + $margin }]]
set north_end [um [expr { $north_east_edge - $margin }]]
set hit [concat [port_names hit_tdata*] hit_tvalid hit_tlast hit_tready]
set_io_pin_constraint -group -order -pin_names $hit -region top:$north_start-$north_end
set link [concat clk_link rst_link_n [port_names scan_out*]]
set_io_pin_constraint -pin_names $link -region top:$north_start-$north_end

puts "Pins: south [um $south_start] to [um $south_end] um, north $north_start to $north_end um"

# Keep every pin where the committed pin order puts it, so that the block
# stays a drop-in for the chip. The pin shapes are those of the hand-off's
# abstract, 0.2 um wide and 0.72 um deep on Metal2.
if { [info exists ::env(QREC_PIN_ORDER)] && $::env(QREC_PIN_ORDER) != "" } {
  set handle [open $::env(QREC_PIN_ORDER)]
  set placed 0
  foreach line [split [read $handle] "\n"] {
    if { $line == "" || [string match "#*" $line] || [string match "pin,*" $line] } {
      continue
    }
    lassign [split $line ,] name direction edge order layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $::env(QREC_PIN_SIZE)
    incr placed
  }
  close $handle
  set ports [llength [$block getBTerms]]
  set supplies 0
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] isSpecial] } {
      incr supplies
    }
  }
  if { $placed != $ports - $supplies } {
    utl::error FLW 932 "$::env(QREC_PIN_ORDER) places $placed pins of [expr { $ports - $supplies }]."
  }
  puts "Pins: $placed placed from $::env(QREC_PIN_ORDER)"
}

