# Post-route repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed layout
set source $::env(QREC_ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/7_post_route_repair.rpt w]
puts $report "Post-route repair of $source/6_final.odb\n"

# Take sign-off's parasitics only when they were extracted after this layout
# was written and from a layout without an earlier repair (no eco_ names).
# Otherwise the nets of the earlier repair read short, and their misses would
# be taken as mended.
set spef $::env(QREC_ECO_SPEF)
set source_spef ""
if { $spef != "" && [file exists $spef] && [file mtime $spef] > [file mtime $source/6_final.odb] } {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if { ![regexp {\meco_(buf|net)} $text] } {
    set source_spef $spef
  }
  unset text
}
if { $source_spef == "" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set source_spef $::env(RESULTS_DIR)/7_before.spef
  write_spef $source_spef
  puts $report "Parasitics: own extraction with the platform rules ($source_spef)"
} else {
  puts $report "Parasitics: sign-off's extraction ($source_spef)"
}
if { [string match $::env(RESULTS_DIR)/* $source_spef] } {
  read_spef $source_spef
} else {
  read_spef -corner slow $source_spef
  foreach fast [glob -nocomplain [file dirname $source_spef]/fast_*.spef] {
    read_spef -corner fast $fast
  }
}
puts "post route repair: slow corner parasitics from $source_spef"

# Extract the layout as it stands with the platform rules, and time with it
proc qrec_eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Legalize and reroute a change
# Takes out the fill cells around the changed cells, legalizes these alone,
# reroutes every net on their pins and fills the gaps again. Call it after
# global_route -start_incremental and the edits.
proc qrec_eco_reroute { changed report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the nets of every changed cell
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
        lappend touched $net
      }
    }
  }

  if { [llength $changed] > 0 } {
    # Remove the fill cells around each change
    set reach [expr { round($::env(QREC_ECO_FILL_REACH) * $dbu) }]
    set windows {}
    foreach inst $changed {
      set box [$inst getBBox]
      lappend windows [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
    set removed 0
    foreach inst [$block getInsts] {
      if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
        continue
      }
      set box [$inst getBBox]
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
          odb::dbInst_destroy $inst
          incr removed
          break
        }
      }
    }
    puts "post route repair: $removed fill cells removed around the changes"

    # Legalize the changed cells alone
    # Every other placed cell is locked for the legalizer and unlocked after it,
    # so that no routed neighbour moves.
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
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
    foreach inst $changed {
      lassign [$inst getLocation] x y
      puts $report [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }

    # Reroute the touched nets
    foreach net $touched {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt

  if { [llength $changed] > 0 } {
    set route_args [list -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$route_args

    # Repair antennas as the detailed route stage does
    set rounds 0
    while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$route_args
      incr rounds
    }

    # Fill the gaps again
    filler_placement $::env(FILL_CELLS)
  }
  return $touched
}

set slew_margin [expr { $::env(QREC_ECO_SLEW_MARGIN) / 100.0 }]
set cap_margin [expr { $::env(QREC_ECO_CAP_MARGIN) / 100.0 }]
set max_fanout $::env(QREC_ECO_MAX_FANOUT)
puts $report "Margins: slew $::env(QREC_ECO_SLEW_MARGIN)%, capacitance $::env(QREC_ECO_CAP_MARGIN)%,\
  fanout at most $max_fanout\n"

# List the pins within a margin of a limit, as {kind pin limit value}
# The count reaches past every pin of the design, so that no pin near its
# limit is cut off the sorted list.
proc limit_rows { kind margin args } {
  set file [file join $::env(REPORTS_DIR) 7_limits.tmp]
  report_check_types -$kind -corner slow -max_count 10000000 -digits 4 {*}$args > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $file
  set rows {}
  foreach line $lines {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
          -> pin limit value slack] } {
      if { $value > $limit * (1.0 - $margin) } {
        lappend rows [list $kind $pin $limit $value]
      }
    }
  }
  return $rows
}

# Both modes hold scan_en constant, which leaves its buffer tree without slews,
# so the limits are read with it released.
proc near_limits { args } {
  global slew_margin cap_margin max_fanout
  unset_case_analysis [get_ports scan_en]
  set rows [concat [limit_rows max_slew $slew_margin {*}$args] \
    [limit_rows max_capacitance $cap_margin {*}$args]]
  set_case_analysis 0 [get_ports scan_en]
  foreach row [limit_rows max_fanout 0.0 {*}$args] {
    if { [lindex $row 3] > $max_fanout } {
      lappend rows $row
    }
  }
  return $rows
}

proc pin_net { block pin } {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" } {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc worst_slacks { } {
  set values {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend values [format "%.3f" $worst]
    }
  }
  return $values
}

set slacks_before [worst_slacks]

# Balance the clock trees on the extracted parasitics
source $::env(FLOW_SCRIPTS)/eco/clock_balance.tcl
set balance_aim $::env(QREC_BALANCE_AIM)
set balance_slew $::env(QREC_BALANCE_MAX_SLEW)
set balanced {}
set balance_rows {}
# Each step is measured again once rerouted and extracted, and taken back
# where the skew came out wider than before it: resized cells also change
# the load on their parents, and rerouting moves their wires.
proc qrec_cb_step { clock kind name aim max_slew report } {
  set skew_before [qrec_cb_skew $clock]
  global_route -start_incremental
  if { $kind == "leaves" } {
    lassign [qrec_cb_round $clock $aim $max_slew] skew added
  } else {
    lassign [qrec_cb_parent_round $clock $aim $max_slew] skew added
  }
  if { [llength $added] == 0 } {
    global_route -end_incremental
    return {}
  }
  set masters [dict create]
  foreach inst $added {
    dict set masters $inst [dict get $::qrec_cb_before $inst]
  }
  qrec_eco_reroute $added $report
  qrec_eco_extract $name
  set skew_after [qrec_cb_skew $clock]
  if { $skew_after <= $skew_before } {
    foreach inst $added {
      dict set ::qrec_cb_before $inst [[$inst getMaster] getName]
    }
    return $added
  }
  puts [format "clock balance: %s step %s took back, skew %.3f ns against %.3f before it" $clock $name \
    $skew_after $skew_before]
  global_route -start_incremental
  dict for {inst master} $masters {
    replace_cell [$inst getName] $master
  }
  qrec_eco_reroute $added $report
  qrec_eco_extract ${name}_back
  return {}
}

foreach clock $::env(QREC_BALANCE_CLOCKS) {
  set skew_before [qrec_cb_skew $clock]
  set ::qrec_cb_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [qrec_is_buffer $inst] } {
      dict set ::qrec_cb_before $inst [[$inst getMaster] getName]
    }
  }
  for { set round 1 } { $round <= $::env(QREC_BALANCE_ROUNDS) } { incr round } {
    set added [qrec_cb_step $clock leaves 7_balance_${clock}_$round $balance_aim $balance_slew $report]
    if { [llength $added] == 0 } {
      break
    }
    lappend balanced {*}$added
  }

  # Mend the late leaves that their parents hold back, then trim the leaves
  # again on the new arrivals
  lappend balanced {*}[qrec_cb_step $clock parents 7_balance_${clock}_parents $balance_aim $balance_slew $report]
  lappend balanced {*}[qrec_cb_step $clock leaves 7_balance_${clock}_last $balance_aim $balance_slew $report]
  lappend balance_rows [list $clock $skew_before [qrec_cb_skew $clock]]
}
puts $report "Clock balance: aim $balance_aim ns, [llength $balanced] tree cells resized"
foreach row $balance_rows {
  puts $report [format "  %s register skew %.3f ns before, %.3f ns after" {*}$row]
}
puts $report ""

# Find the pins over or near their limits
set found [near_limits]
puts $report [format "%-16s %-52s %8s %8s" check pin limit value]
foreach row $found {
  puts $report [format "%-16s %-52s %8s %8s" {*}$row]
}
puts $report ""
puts "post route repair: [llength $found] pins over or near a limit"

# Group the pins by net
set nets {}
foreach row $found {
  set net [pin_net $block [lindex $row 1]]
  if { $net != "NULL" && [lsearch -exact $nets $net] < 0 } {
    lappend nets $net
  }
}

global_route -start_incremental

# Mend each net by the smallest change that clears it
set changed {}
set added {}
set resized {}
foreach net $nets {
  set name [$net getName]
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    puts $report "$name: no cell drives it, left as it is"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set loads [expr { [llength [$net getITerms]] - 1 }]

  # Split a fanout over the limit, the farthest loads to a new buffer
  if { $loads > $max_fanout } {
    set origin [$driver getAvgXY]
    set far {}
    foreach iterm [$net getITerms] {
      if { $iterm == $driver } {
        continue
      }
      set xy [$iterm getAvgXY]
      lappend far [list [expr { abs([lindex $xy 1] - [lindex $origin 1]) \
        + abs([lindex $xy 2] - [lindex $origin 2]) }] [$iterm getName]]
    }
    set moved [lrange [lsort -integer -index 0 -decreasing $far] 0 [expr { $loads - $max_fanout }]]
    set pins [get_pins [lmap item $moved { lindex $item 1 }]]
    set location [lmap value [lrange [$driver getAvgXY] 1 2] { expr { double($value) / $dbu } }]
    set buffer [insert_buffer -buffer_cell $::env(QREC_ECO_BUFFER) -load_pins $pins \
      -location $location -buffer_name eco_buf -net_name eco_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend added $buffer
    lappend changed $buffer
    puts $report "$name: [llength $moved] of $loads loads moved to [$buffer getName]"
    continue
  }

  # Try the next stronger cell of the same function
  set family [regsub {_[0-9]+$} $master {}]
  set drive [regsub {^.*_} $master {}]
  set stronger {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set other [get_name $cell]
    set strength [regsub {^.*_} $other {}]
    if { [string is integer -strict $strength] && $strength > $drive \
          && [lsearch -exact [env_var_or_empty DONT_USE_CELLS] $other] < 0 } {
      lappend stronger [list $strength $other]
    }
  }
  set stronger [lsort -unique -integer -index 0 $stronger]
  set mended 0
  if { [llength $stronger] > 0 } {
    set cell [lindex $stronger 0 1]
    replace_cell [$inst getName] $cell
    if { [llength [near_limits -net $name]] == 0 } {
      set mended 1
      lappend resized [list [$inst getName] $master $cell]
      lappend changed $inst
      puts $report "$name: [$inst getName] resized from $master to $cell"
    } else {
      replace_cell [$inst getName] $master
    }
  }

  # Otherwise buffer the whole net right after its driver
  if { !$mended } {
    set location [lmap value [lrange [$driver getAvgXY] 1 2] { expr { double($value) / $dbu } }]
    set buffer [insert_buffer -buffer_cell $::env(QREC_ECO_BUFFER) -net [get_nets $name] \
      -location $location -buffer_name eco_buf -net_name eco_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend added $buffer
    lappend changed $buffer
    puts $report "$name: [$buffer getName] ($::env(QREC_ECO_BUFFER)) placed after [$inst getName] ($master)"
  }
}
puts "post route repair: [llength $added] buffers added, [llength $resized] cells resized"

set touched [qrec_eco_reroute $changed $report]
global_connect
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_antennas.log]

# Judge the result on a fresh extraction with the platform rules
qrec_eco_extract 7_after
set left [near_limits]
set over {}
foreach row $left {
  if { [lindex $row 3] > [lindex $row 2] } {
    lappend over $row
  }
}
set slacks_after [worst_slacks]

set drc 0
if { [file exists $::env(REPORTS_DIR)/7_route_drc.rpt] } {
  set handle [open $::env(REPORTS_DIR)/7_route_drc.rpt]
  set drc [regexp -all {violation type} [read $handle]]
  close $handle
}

puts $report "\nCells added: [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "Cells resized: [llength $resized]"
foreach item $resized {
  puts $report "  [lindex $item 0] [lindex $item 1] to [lindex $item 2]"
}
puts $report "Nets rerouted: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
}
puts $report "\nAfter the repair, own extraction:"
puts $report [format "%-16s %-52s %8s %8s" check pin limit value]
foreach row $left {
  puts $report [format "%-16s %-52s %8s %8s" {*}$row]
}
puts $report "\nPins over a limit: [llength $over]"
puts $report "Router violations: $drc"
puts $report "Antenna violations: $antennas"
puts $report "\nWorst slack (ns)      setup slow  hold slow  setup fast  hold fast"
puts $report [format "%-20s %11s %10s %11s %10s" "before" {*}$slacks_before]
puts $report [format "%-20s %11s %10s %11s %10s" "after" {*}$slacks_after]
close $report

# Write the repaired layout as the fill stage of the final variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

set handle [open $::env(REPORTS_DIR)/7_post_route_repair.rpt]
puts [read $handle]
close $handle

set failing [llength [lmap value $slacks_after { expr { $value < 0 ? $value : [continue] } }]]
if { [llength $over] > 0 || $drc > 0 || $antennas > 0 || $failing > 0 } {
  utl::error FLW 971 "Post-route repair left [llength $over] pins over a limit, $drc router\
    violations, $antennas antenna violations and $failing negative worst slacks."
}
