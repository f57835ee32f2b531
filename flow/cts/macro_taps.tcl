# Macro clock taps

source $::env(FLOW_SCRIPTS)/cts/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(QREC_MACRO_CLOCK_OFFSET)
set tap_master [[ord::get_db] findMaster $::env(QREC_MACRO_CLOCK_BUFFER)]
set max_fanout $::env(QREC_CLOCK_MAX_FANOUT)
set repeater_distance [expr { round($::env(QREC_MACRO_CLOCK_REPEATER) * $dbu) }]
set roles [qrec_macro_roles]
set role_of [dict create]
dict for {role inst} $roles {
  dict set role_of [$inst getName] $role
}

# Lay a chain of buffers from a tree point to a macro clock pin: up or down
# the spine to the pin's height first, then along the finger, with a buffer
# at the tree point and one at least every repeater distance, plus extra
# buffers to add delay. Return the buffers, first to last.
proc qrec_tap_chain { name net x y macro_pin master repeater_distance { extra 0 } } {
  set block [ord::get_db_block]
  set box [$macro_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set vertical [expr { abs($pin_y - $y) }]
  set length [expr { $vertical + abs($pin_x - $x) }]
  set count [expr { 1 + int(ceil($length / double($repeater_distance))) + $extra }]
  set buffers {}
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $count == 1 ? 0 : $length * $index / ($count - 1) }]
    if { $along <= $vertical } {
      set place_x $x
      set place_y [expr { $y + ($pin_y > $y ? $along : -$along) }]
    } else {
      set place_x [expr { $x + ($pin_x > $x ? 1 : -1) * ($along - $vertical) }]
      set place_y $pin_y
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr { int($place_x) }] [expr { int($place_y) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_${index}_net]
    $input setSigType CLOCK
    [$buffer findITerm X] connect $input
    lappend buffers $buffer
  }
  $macro_pin connect $input
  return $buffers
}

proc qrec_remove_chain { buffers macro_pin } {
  $macro_pin disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find how far ahead of its pin registers each macro can be clocked at best,
# from a chain on its clock port
set tolerance $::env(QREC_MACRO_CLOCK_TOLERANCE)
set root_arrival [dict create]
set best_offset [dict create]
foreach entry $::qrec_macro_clocks {
  lassign $entry name pin clock
  set inst [$block findInst $name]
  set macro_pin [$inst findITerm $pin]
  set port_net [[$block findBTerm $clock] getNet]
  set box [[$block findBTerm $clock] getBBox]
  set chain [qrec_tap_chain clock_tap_trial $port_net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [$box yMin] $macro_pin $tap_master $repeater_distance]
  estimate_parasitics -placement
  set arrival [get_property [get_pins "$name/$pin"] arrival_max_rise]
  qrec_remove_chain $chain $macro_pin
  dict set root_arrival $name/$pin $arrival
  set registers [qrec_pin_registers $inst [string index $pin 0]]
  set reach [expr { [qrec_mean_arrival $registers arrival_max_rise] - $arrival }]
  if { ![dict exists $best_offset $clock] || $reach < [dict get $best_offset $clock] } {
    dict set best_offset $clock $reach
  }
}

# Delay the register tree of a clock whose macros fall short of the offset
# even from its port, as on clk_link, whose tree is shallow. The port budgets
# count from the mean register arrival, so the added latency costs no time.
set delay_master [[ord::get_db] findMaster $::env(QREC_CLOCK_DELAY_CELL)]
dict for {clock reach} $best_offset {
  if { $reach >= $offset - $tolerance } {
    continue
  }
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [$box yMin]

  # Drive the tree from a buffer, so that the delay cells see a light load,
  # and give the macro chains a strong head ahead of the delay cells
  set port_net [$port getNet]
  set loads [lmap iterm [$port_net getITerms] { set iterm }]
  set head [odb::dbInst_create $block $tap_master ${clock}_delay_head]
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  [$head findITerm VDD] connect [$block findNet VDD]
  [$head findITerm VSS] connect [$block findNet VSS]
  set head_net [odb::dbNet_create $block ${clock}_delay_head_net]
  $head_net setSigType CLOCK
  [$head findITerm X] connect $head_net
  set driver [odb::dbInst_create $block $tap_master ${clock}_delay_driver]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm VDD] connect [$block findNet VDD]
  [$driver findITerm VSS] connect [$block findNet VSS]
  set tree_net [odb::dbNet_create $block ${clock}_delay_driver_net]
  $tree_net setSigType CLOCK
  [$driver findITerm X] connect $tree_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$driver findITerm A] connect $head_net
  [$head findITerm A] connect $port_net

  # Add delay cells ahead of that buffer until the offset is met
  set input $head_net
  for { set count 0 } { $count < 8 && $reach < $offset - $tolerance } { incr count } {
    set cell [odb::dbInst_create $block $delay_master ${clock}_delay_$count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    [$driver findITerm A] disconnect
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $block ${clock}_delay_${count}_net]
    $input setSigType CLOCK
    [$cell findITerm X] connect $input
    [$driver findITerm A] connect $input

    # Measure the reach again with the delayed registers
    estimate_parasitics -placement
    set reach 1e9
    foreach entry $::qrec_macro_clocks {
      lassign $entry name pin macro_clock
      if { $macro_clock == $clock } {
        set registers [qrec_pin_registers [$block findInst $name] [string index $pin 0]]
        set arrival [qrec_mean_arrival $registers arrival_max_rise]
        set reach [expr { min($reach, $arrival - [dict get $root_arrival $name/$pin]) }]
      }
    }
    puts [format "Clock delay %s: %d cells ahead of the tree, macros can lead by %.3f ns" $clock \
      [expr { $count + 1 }] $reach]
  }
  foreach name [concat [$head getName] [$driver getName] [lmap index [lsearch -all [lrepeat $count x] x] { set name ${clock}_delay_$index }]] {
    set_dont_touch [get_cells $name]
  }
}

# Hang each macro clock pin on the point of the register tree that reaches it
# about the offset ahead of its pin registers, through its own chain of
# buffers. Only points above every clock gate qualify, so the macro stays free
# running. A point already at the fanout limit is passed over, and so is the
# output of a delay cell, whose weak drive would slow the whole tree. The
# second pass chooses again with every other chain in place, since each chain
# loads the tree a little.
set chains [dict create]
foreach pass {1 2} {
  foreach entry $::qrec_macro_clocks {
    lassign $entry name pin clock
    set inst [$block findInst $name]
    set side [string index $pin 0]
    set role [dict get $role_of $name]
    set macro_pin [$inst findITerm $pin]
    set sta_pin [get_pins "$name/$pin"]
    set tap_name "clock_tap_${role}_$side"
    if { [dict exists $chains $name/$pin] } {
      qrec_remove_chain [dict get $chains $name/$pin] $macro_pin
    }
    set registers [qrec_pin_registers $inst $side]
    if { [llength $registers] == 0 } {
      utl::error FLW 951 "Macro $role pin $pin has no pin registers."
    }
    estimate_parasitics -placement
    set leaf_arrival [qrec_mean_arrival $registers arrival_max_rise]
    set target [expr { $leaf_arrival - $offset }]

    # Try each point above the leaf that clocks most of them, nearest first.
    # At the first point that is early enough, lengthen the chain until the
    # macro reaches the target.
    set best ""
    set best_error 1e9
    foreach point [qrec_tree_points [qrec_common_leaf $registers]] {
      lassign $point net x y
      set driver [qrec_net_driver $net]
      if { [qrec_net_loads $net] >= $max_fanout || $driver != "NULL"
           && [[[$driver getInst] getMaster] getName] == $::env(QREC_CLOCK_DELAY_CELL) } {
        continue
      }
      for { set extra 0 } { $extra <= 12 } { incr extra } {
        set chain [qrec_tap_chain $tap_name $net $x $y $macro_pin $tap_master $repeater_distance $extra]
        estimate_parasitics -placement
        set arrival [get_property $sta_pin arrival_max_rise]
        qrec_remove_chain $chain $macro_pin
        set error [expr { abs($arrival - $target) }]
        if { $error < $best_error } {
          set best [list $net $x $y $extra]
          set best_error $error
        }
        if { $extra == 0 && $arrival >= $target || $arrival >= $target - $tolerance / 3 } {
          break
        }
      }
      if { $extra > 0 || $arrival < $target } {
        break
      }
    }
    if { $best == "" } {
      utl::error FLW 952 "Macro $role pin $pin found no point on the tree with room."
    }

    # Keep the best point
    lassign $best net x y extra
    dict set chains $name/$pin [qrec_tap_chain $tap_name $net $x $y $macro_pin $tap_master $repeater_distance \
      $extra]
    estimate_parasitics -placement
    set arrival [get_property $sta_pin arrival_max_rise]
    puts [format "Macro tap pass %d %-10s %s on %-30s %d buffers, macro %.3f ns, pin registers %.3f ns" \
      $pass $role $pin [$net getName] [llength [dict get $chains $name/$pin]] $arrival $leaf_arrival]
  }
}

# Keep repair away from the chains
dict for {key chain} $chains {
  foreach buffer $chain {
    set_dont_touch [get_cells [$buffer getName]]
  }
}
