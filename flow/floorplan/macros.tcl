# Macro comb

source $::env(FLOW_SCRIPTS)/floorplan/comb.tcl

# Round a coordinate to a grid that starts at origin
proc snap { value origin step mode } {
  set steps [expr { ($value - $origin) / double($step) }]
  switch $mode {
    down { set steps [expr { floor($steps) }] }
    up { set steps [expr { ceil($steps) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $origin + int($steps) * $step }]
}

proc put_macro { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place a finger from the y of its lower row: lower row MX, upper row R0,
# so that both pin edges face the channel
proc put_finger { lower upper x_list y channel row_origin row_height } {
  set height [[[lindex $lower 0] getMaster] getHeight]
  set upper_y [snap [expr { $y + $height + $channel }] $row_origin $row_height nearest]
  foreach inst $lower x $x_list {
    put_macro $inst $x $y MX
  }
  foreach inst $upper x $x_list {
    put_macro $inst $x $upper_y R0
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x0 [$core xMin]
set y0 [$core yMin]
set gap [expr { round(2 * $::env(QREC_HALO_SIDE) * $dbu) }]
set roles [qrec_macro_roles]
foreach role [dict keys $roles] {
  set $role [dict get $roles $role]
}
set bank_height [[$record0 getMaster] getHeight]
set fifo_height [[$fifo0 getMaster] getHeight]

# Channel of each finger, west stack from south to north, then the east stack
set channels [lrepeat 5 $::env(QREC_FINGER_CHANNEL)]
if { [info exists ::env(QREC_FINGER_CHANNELS)] && $::env(QREC_FINGER_CHANNELS) != "" } {
  set channels $::env(QREC_FINGER_CHANNELS)
}
lassign [lmap value $channels { expr { round($value * $dbu) } }] \
  south_channel middle_channel north_channel east_channel fifo_channel

# Find the keep-out from its placement blockage
set keepout_top [$core yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] >= [$core xMax] && [$box yMin] <= [$core yMin] } {
    set keepout_top [$box yMax]
  }
}

# Columns: each stack flush with its own core edge, banks side by side
set bank_width [[$baseline0 getMaster] getWidth]
set fifo_width [[$fifo0 getMaster] getWidth]
set west_outer $x0
set west_inner [snap [expr { $west_outer + $bank_width + $gap }] $x0 $site_width up]
set east_outer [snap [expr { [$core xMax] - $bank_width }] $x0 $site_width down]
set east_inner [snap [expr { $east_outer - $gap - $bank_width }] $x0 $site_width down]
set fifo_x [snap [expr { [$core xMax] - $fifo_width }] $x0 $site_width down]

# West stack from south to north, the middle finger centred between the others
set south_y $y0
set south_top [expr { $south_y + 2 * $bank_height + $south_channel }]
set north_y [snap [expr { [$core yMax] - 2 * $bank_height - $north_channel }] $y0 $row_height down]
set middle_y [snap [expr { ($south_top + $north_y - 2 * $bank_height - $middle_channel) / 2 }] \
  $y0 $row_height nearest]
put_finger [list $record0] [list $record1] [list $west_outer] $south_y $south_channel $y0 $row_height
put_finger [list $record2] [list $record3] [list $west_outer] $middle_y $middle_channel $y0 $row_height
put_finger [list $pulse0 $baseline0] [list $pulse1 $baseline1] [list $west_outer $west_inner] \
  $north_y $north_channel $y0 $row_height

# East stack: banks of front ends 2 and 3 above the keep-out
set east_y [snap [expr { $keepout_top + round($::env(QREC_HALO_PIN) * $dbu) }] $y0 $row_height up]
put_finger [list $baseline2 $pulse2] [list $baseline3 $pulse3] [list $east_inner $east_outer] \
  $east_y $east_channel $y0 $row_height

# Hit FIFO finger flush with the north edge
set fifo_upper [snap [expr { [$core yMax] - $fifo_height }] $y0 $row_height down]
set fifo_lower [snap [expr { $fifo_upper - $fifo_channel - $fifo_height }] $y0 $row_height nearest]
put_macro $fifo0 $fifo_x $fifo_lower MX
put_macro $fifo1 $fifo_x $fifo_upper R0

# Report the placement
foreach role [lsort -dictionary [dict keys $roles]] {
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  puts [format "Macro %-10s %9.3f %9.3f %-3s %s" $role [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [$inst getOrient] [$inst getName]]
}

source $::env(FLOW_SCRIPTS)/floorplan/mouths.tcl
