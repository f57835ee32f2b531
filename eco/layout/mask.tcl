# Pixel mask on the spare cells of the routed base layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/netlist.tcl
source $eco_dir/cones.tcl

# Read the routed base layout
set source $::env(QREC_MASK_SOURCE)
read_db $source/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
file mkdir $results $::env(REPORTS_DIR)

# Record every base cell and the supply pins that are not special, so that
# the final database can be held to them
set handle [open $results/8_mask_base_cells.txt w]
puts $handle "# instance master x y orient status"
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $handle
set handle [open $results/8_mask_supply_pins.txt w]
puts $handle "# net instance pin"
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isSpecial] } {
      puts $handle [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
close $handle

# Read the cut's ports
set cut_inputs [dict create]
set cut_outputs [dict create]
set handle [open $results/8_mask_cut.txt]
foreach line [split [read $handle] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line port kind first second
  if { $kind == "input" } {
    dict set cut_inputs $port [list $first $second]
  } else {
    dict set cut_outputs $port [list $first $second]
  }
}
close $handle
puts "mask: [dict size $cut_inputs] cut nets, [dict size $cut_outputs] endpoints"

# Read the mapped logic
# Cells go to ::holdoff_cells and ::holdoff_pins. Ports that the mapping
# joins straight to a port or a constant are kept apart.
set handle [open $results/8_mask_mapped.v]
set mapped_text [regsub -all {/\*.*?\*/|//[^\n]*} [read $handle] {}]
close $handle
set handle [open $results/8_mask_mapped_plain.v w]
puts $handle $mapped_text
close $handle
holdoff_read_netlist $results/8_mask_mapped_plain.v
set joined [dict create]
foreach {- left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+?)\s*;} $mapped_text] {
  dict set joined $left $right
}
array set mapped_driver {}
array set mapped_loads {}
foreach name [lsort -dictionary [array names ::holdoff_cells]] {
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {pin net} $::holdoff_pins($name) {
    if { $pin in $outputs } {
      set mapped_driver($net) [list $name $pin]
    } else {
      lappend mapped_loads($net) [list $name $pin]
    }
  }
}
set mapped_cells [lsort -dictionary [array names ::holdoff_cells]]
set counts [dict create]
foreach name $mapped_cells {
  dict incr counts $::holdoff_cells($name)
}
puts "mask: [llength $mapped_cells] mapped cells ([join [lmap {master count} $counts { list $master $count }] {, }])"

# Check the mapping against the cut logic
# Both are evaluated over every input pattern where there are 16 cut nets or
# fewer, else over biased random words as the cut was found.
set count [dict size $cut_inputs]
if { $count <= 16 } {
  set word_bits [expr { 1 << $count }]
  set patterns "all $word_bits input patterns"
} else {
  expr { srand($::env(QREC_MASK_SEED)) }
  set word_bits 4096
  set word_bias {1 2 3 4 5 -1 -2 -3 -4 -5}
  set patterns "$word_bits random input patterns"
}
set word_mask [expr { (1 << $word_bits) - 1 }]
array set value {}
set index 0
foreach port [lsort -dictionary [dict keys $cut_inputs]] {
  set value($port) [expr { $count <= 16 ? [holdoff_leaf_table $index $count] : [leaf_word $port] }]
  incr index
}

# Cut side: the module's own expressions
set handle [open $results/8_mask_cut.v]
set cut_text [read $handle]
close $handle
array set cut_value [array get value]
foreach {- name text} [regexp -all -inline {(?:wire|assign)\s+(\w+)\s*=\s*([^;]+);} $cut_text] {
  set text [string map [list "1'b0" 0 "1'b1" $word_mask] $text]
  set text [regsub -all {\m([a-z]+_[0-9]+)\M} $text {$cut_value(\1)}]
  set cut_value($name) [expr "($text) & $word_mask"]
}

# Mapped side: the cells, from each output back to the ports
proc mapped_value { net } {
  global value mapped_driver joined word_mask
  if { [info exists value($net)] } {
    return $value($net)
  }
  if { [dict exists $joined $net] } {
    set source [dict get $joined $net]
    if { $source == "1'b0" } {
      set value($net) 0
    } elseif { $source == "1'b1" } {
      set value($net) $word_mask
    } else {
      set value($net) [mapped_value [holdoff_plain $source]]
    }
    return $value($net)
  }
  if { ![info exists mapped_driver($net)] } {
    utl::error FLW 995 "Net $net of the mapped logic has no driver."
  }
  lassign $mapped_driver($net) name pin
  set inputs [dict create]
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {input input_net} $::holdoff_pins($name) {
    if { $input ni $outputs } {
      dict set inputs $input [mapped_value $input_net]
    }
  }
  set value($net) [holdoff_evaluate $::holdoff_cells($name) $pin $inputs $word_mask]
  return $value($net)
}
set differ {}
foreach port [lsort -dictionary [dict keys $cut_outputs]] {
  if { [mapped_value $port] != $cut_value($port) } {
    lappend differ $port
  }
}
if { [llength $differ] > 0 } {
  utl::error FLW 996 "The mapped logic differs from the cut logic at [join $differ {, }] over $patterns."
}
puts "mask: the mapped logic equals the cut logic over $patterns"

# Free spares by type
# A spare gate is free while its output is open. Its module is its name
# without the cell index.
set free_spares [dict create]
set module_room [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(spare_m[0-9]+)_[0-9]+$} $name -> module] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set open 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set open 0
    }
  }
  if { $open && [holdoff_kind $master] in {logic inverter buffer} } {
    dict lappend free_spares $master $inst
    dict incr module_room $module
  }
}

# Places of the cut nets and of the endpoints
proc inst_xy { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc endpoint_pin { inst_name pin } {
  global block
  if { $inst_name == "PIN" } {
    return [$block findBTerm $pin]
  }
  return [[$block findInst $inst_name] findITerm $pin]
}
proc endpoint_xy { inst_name pin } {
  set term [endpoint_pin $inst_name $pin]
  if { $inst_name == "PIN" } {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [lrange [$term getAvgXY] 1 2]
}
array set known_xy {}
dict for {port item} $cut_inputs {
  set known_xy($port) [holdoff_net_xy [$block findNet [lindex $item 1 0]]]
}

# Take a spare for each mapped cell
# Each goes to the free spare of its type nearest (Manhattan) to the middle
# of the pins that it connects. Cells are taken from the cut towards the
# endpoints, first by the places known so far, then again by all of them.
# Among spares within 10 um of the nearest, the one whose module keeps the
# most free spares is taken, so that later changes find room.
proc cell_points { name } {
  global mapped_driver mapped_loads known_xy taken cut_outputs joined
  set points {}
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {pin net} $::holdoff_pins($name) {
    if { $pin ni $outputs } {
      if { [info exists known_xy($net)] } {
        lappend points $known_xy($net)
      } elseif { [info exists mapped_driver($net)] && [info exists taken([lindex $mapped_driver($net) 0])] } {
        lappend points [inst_xy $taken([lindex $mapped_driver($net) 0])]
      }
      continue
    }
    foreach load [expr { [info exists mapped_loads($net)] ? $mapped_loads($net) : {} }] {
      if { [info exists taken([lindex $load 0])] } {
        lappend points [inst_xy $taken([lindex $load 0])]
      }
    }
    foreach port [dict keys $cut_outputs] {
      if { $port == $net || ([dict exists $joined $port] && [holdoff_plain [dict get $joined $port]] == $net) } {
        lappend points [endpoint_xy {*}[dict get $cut_outputs $port]]
      }
    }
  }
  return $points
}
proc centre { points } {
  set count [llength $points]
  return [list [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double($count)) }] \
    [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double($count)) }]]
}
proc nearest_spare { master xy } {
  global free_spares module_room used dbu
  set best {}
  foreach inst [expr { [dict exists $free_spares $master] ? [dict get $free_spares $master] : {} }] {
    if { [info exists used($inst)] } {
      continue
    }
    lassign [inst_xy $inst] x y
    lappend best [list [expr { abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]) }] $inst]
  }
  if { [llength $best] == 0 } {
    utl::error FLW 997 "No free spare $master is left."
  }
  set best [lsort -integer -index 0 $best]
  set reach [expr { [lindex $best 0 0] + 10 * $dbu }]
  set choice [lindex $best 0 1]
  set room -1
  foreach item $best {
    if { [lindex $item 0] > $reach } {
      break
    }
    set module [regsub {_[0-9]+$} [[lindex $item 1] getName] {}]
    if { [dict get $module_room $module] > $room } {
      set room [dict get $module_room $module]
      set choice [lindex $item 1]
    }
  }
  return $choice
}

# Order the cells from the cut towards the endpoints
set order {}
array set placed_order {}
while { [llength $order] < [llength $mapped_cells] } {
  set progress 0
  foreach name $mapped_cells {
    if { [info exists placed_order($name)] } {
      continue
    }
    set ready 1
    set outputs [holdoff_outputs $::holdoff_cells($name)]
    dict for {pin net} $::holdoff_pins($name) {
      if { $pin ni $outputs && [info exists mapped_driver($net)] && ![info exists placed_order([lindex $mapped_driver($net) 0])] } {
        set ready 0
      }
    }
    if { $ready } {
      lappend order $name
      set placed_order($name) 1
      set progress 1
    }
  }
  if { !$progress } {
    utl::error FLW 998 "The mapped logic has a loop."
  }
}

array set taken {}
array set used {}
foreach round {1 2} {
  foreach name $order {
    if { [info exists taken($name)] } {
      unset used($taken($name))
      dict incr module_room [regsub {_[0-9]+$} [$taken($name) getName] {}] 1
    }
    set points [cell_points $name]
    if { [llength $points] == 0 } {
      utl::error FLW 999 "Mapped cell $name meets no placed pin."
    }
    set inst [nearest_spare $::holdoff_cells($name) [centre $points]]
    set taken($name) $inst
    set used($inst) $name
    dict incr module_room [regsub {_[0-9]+$} [$inst getName] {}] -1
  }
}

# Rewire
# Taken spares leave their ties for the cut nets and each other, and each
# endpoint pin moves to the new logic's output. A cut signal is taken from
# its net nearest the spare that has room for one more load. The old cone
# stays in place with its loads gone.
set max_fanout $::env(QREC_ECO_MAX_FANOUT)
set touched [dict create]
set new_nets [dict create]
set serial 0
foreach name $order {
  set inst $taken($name)
  $inst setDoNotTouch 0
  foreach pin [holdoff_outputs $::holdoff_cells($name)] {
    set net [odb::dbNet_create $block "mask_net_$serial"]
    incr serial
    [$inst findITerm $pin] connect $net
    dict set new_nets [dict get $::holdoff_pins($name) $pin] $net
    dict set touched [$net getName] new
  }
}
proc source_net { signal xy } {
  global new_nets cut_inputs block max_fanout joined touched
  if { [dict exists $new_nets $signal] } {
    return [dict get $new_nets $signal]
  }
  if { [dict exists $joined $signal] } {
    return [source_net [holdoff_plain [dict get $joined $signal]] $xy]
  }
  if { ![dict exists $cut_inputs $signal] } {
    utl::error FLW 1000 "Mapped net $signal is neither a cut net nor made by a spare."
  }
  set nets [lmap name [lindex [dict get $cut_inputs $signal] 1] { $block findNet $name }]
  set net [holdoff_nearest $nets $xy $max_fanout]
  if { $net == "NULL" } {
    utl::error FLW 1001 "Every net of [lindex [dict get $cut_inputs $signal] 0] is at the fanout limit of $max_fanout."
  }
  if { ![dict exists $touched [$net getName]] } {
    dict set touched [$net getName] cut
  }
  return $net
}
foreach name $order {
  set inst $taken($name)
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {pin signal} $::holdoff_pins($name) {
    if { $pin in $outputs } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set touched [$old getName] tie
      $iterm disconnect
    }
    $iterm connect [source_net $signal [inst_xy $inst]]
  }
  $inst setDoNotTouch 1
}
set moved_pins {}
dict for {port item} $cut_outputs {
  lassign $item inst_name pin
  if { [dict exists $joined $port] && [string match "1'b*" [dict get $joined $port]] } {
    utl::error FLW 1002 "Endpoint $inst_name/$pin becomes a constant, which needs a tie of its own."
  }
  set term [endpoint_pin $inst_name $pin]
  set net [source_net $port [endpoint_xy $inst_name $pin]]
  set old [$term getNet]
  dict set touched [$old getName] old
  $term disconnect
  $term connect $net
  lappend moved_pins [list "$inst_name/$pin" [$old getName] [$net getName]]
}

# Take the wiring off every touched net and write the patched layout
set net_names [lsort -dictionary [dict keys $touched]]
foreach name $net_names {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $results/8_mask_nets.txt w]
foreach name $net_names {
  puts $handle $name
}
close $handle
write_def $results/8_mask_patched.def
puts "mask: [llength $net_names] nets to route, patched layout in $results/8_mask_patched.def"

# Report the edit
set report [open $::env(REPORTS_DIR)/8_mask_edit.rpt w]
puts $report "Mapped logic: [llength $mapped_cells] cells, equal to the cut logic over $patterns"
puts $report "\nSpares taken: [llength $order]"
puts $report [format "  %-20s %-22s %-10s %10s %10s" instance type module x_um y_um]
foreach name $order {
  set inst $taken($name)
  lassign [$inst getLocation] x y
  puts $report [format "  %-20s %-22s %-10s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [regsub {_[0-9]+$} [$inst getName] {}] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
puts $report "\nEndpoints moved to the new logic: [llength $moved_pins]"
foreach item $moved_pins {
  puts $report "  [lindex $item 0] from [lindex $item 1] to [lindex $item 2]"
}
puts $report "\nNets to route: [llength $net_names]"
foreach kind {new cut old tie} {
  set names [lmap name $net_names { expr { [dict get $touched $name] == $kind ? $name : [continue] } }]
  puts $report [format "  %-4s %3d  %s" $kind [llength $names] [join $names { }]]
}
close $report
set handle [open $::env(REPORTS_DIR)/8_mask_edit.rpt]
puts [read $handle]
close $handle
