# Spare cell modules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Module places, from the committed plan
set modules {}
set plan [open $::env(QREC_SPARE_PLAN)]
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string match "module,*" $line] } {
    continue
  }
  lassign [split $line ,] name clock kind x y reached
  lappend modules [list $name $clock $kind [expr { round($x * $dbu) }] [expr { round($y * $dbu) }] $reached]
}
close $plan

# Legal spans of the rows
# Rows already avoid the macros' halos and the keep-out. Hard placement
# blockages and earlier modules are taken out of them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hard_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken_spans [dict create]

proc span_free { y x1 x2 } {
  upvar 1 rows_at rows_at hard_blockages hard_blockages taken_spans taken_spans row_height row_height
  if { ![dict exists $rows_at $y] } {
    return 0
  }
  set inside 0
  foreach row [dict get $rows_at $y] {
    lassign $row rx1 rx2
    if { $rx1 <= $x1 && $x2 <= $rx2 } {
      set inside 1
      break
    }
  }
  if { !$inside } {
    return 0
  }
  foreach box $hard_blockages {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y + $row_height } {
      return 0
    }
  }
  if { [dict exists $taken_spans $y] } {
    foreach span [dict get $taken_spans $y] {
      lassign $span sx1 sx2
      if { $x1 < $sx2 && $sx1 < $x2 } {
        return 0
      }
    }
  }
  return 1
}

proc row_orient { y } {
  upvar 1 rows_at rows_at
  return [lindex [dict get $rows_at $y] 0 2]
}

# Cells of each kind of module, with its tie cells, in two rows
# Inputs other than clock, scan and reset go to tie-low cells of at most
# QREC_SPARE_TIE_FANOUT loads, reset pins to one tie-high cell.
set tie_fanout $::env(QREC_SPARE_TIE_FANOUT)
set kinds [dict create full $::env(QREC_SPARE_MODULE) flops $::env(QREC_SPARE_FLOP_MODULE)]
set kind_rows [dict create]
dict for {kind mix} $kinds {
  set cells {}
  set tie_low_pins 0
  foreach item $mix {
    lassign [split $item :] master count
    if { [$db findMaster $master] == "NULL" } {
      utl::error FLW 951 "Spare cell $master is not in the library."
    }
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells $master
      foreach mterm [[$db findMaster $master] getMTerms] {
        if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"
             && [lsearch {SCD SCE RESET_B} [$mterm getName]] < 0 } {
          incr tie_low_pins
        }
      }
    }
  }
  for { set k 0 } { $k < ($tie_low_pins + $tie_fanout - 1) / $tie_fanout } { incr k } {
    lappend cells sg13g2_tielo
  }
  lappend cells sg13g2_tiehi
  set total_width 0
  foreach master $cells {
    incr total_width [[$db findMaster $master] getWidth]
  }
  set first {}
  set second {}
  set first_width 0
  foreach master $cells {
    if { $first_width < $total_width / 2 } {
      lappend first $master
      incr first_width [[$db findMaster $master] getWidth]
    } else {
      lappend second $master
    }
  }
  dict set kind_rows $kind [list $first $second $first_width [expr { $total_width - $first_width }]]
}

# Find two stacked free spans nearest a module place
proc find_slot { cx cy } {
  upvar 1 rows_at rows_at hard_blockages hard_blockages taken_spans taken_spans \
    row_height row_height site_width site_width first_width first_width second_width second_width
  set best ""
  set best_cost ""
  set near {}
  foreach y [dict keys $rows_at] {
    lappend near [list [expr { abs($y + $row_height - $cy) }] $y]
  }
  foreach item [lsort -integer -index 0 $near] {
    lassign $item dy y
    if { $best_cost != "" && $dy >= $best_cost } {
      break
    }
    set y2 [expr { $y + $row_height }]
    for { set step 0 } { $step < 2000 } { incr step } {
      set offset [expr { $step * $site_width }]
      if { $best_cost != "" && $dy + $offset >= $best_cost } {
        break
      }
      foreach sign {1 -1} {
        set x [expr { $cx - $first_width / 2 + $sign * $offset }]
        set x [expr { ($x / $site_width) * $site_width }]
        if { [span_free $y $x [expr { $x + $first_width }]]
             && [span_free $y2 $x [expr { $x + $second_width }]] } {
          set best [list $x $y]
          set best_cost [expr { $dy + $offset }]
          break
        }
      }
    }
  }
  return $best
}

# Create each module's cells on its slot
# Gates have their inputs on the module's tie cells and their outputs open,
# and are dont_touch, so that no repair sizes or removes them. Flops keep
# free of dont_touch, so that the tree builder hangs them on a leaf of their
# own clock. Their data input is tied low and their reset pin high, since
# most pipeline registers have no reset, and the stitch puts them on a chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report "# module clock kind x_um y_um"
set module_index 0
set spare_count 0
set tie_count 0
foreach module $modules {
  lassign $module name clock kind cx cy reached
  lassign [dict get $kind_rows $kind] first_row_cells second_row_cells first_width second_width
  set slot [find_slot $cx $cy]
  if { $slot == "" } {
    utl::error FLW 952 "No free slot for a spare module near ([expr { $cx / $dbu }], [expr { $cy / $dbu }])."
  }
  lassign $slot x0 y0
  puts $report [format "module %s %s %s %.2f %.2f" $name $clock $kind [expr { double($x0) / $dbu }] \
    [expr { double($y0) / $dbu }]]
  dict lappend taken_spans $y0 [list $x0 [expr { $x0 + $first_width }]]
  dict lappend taken_spans [expr { $y0 + $row_height }] [list $x0 [expr { $x0 + $second_width }]]

  # Place the cells
  set insts {}
  set k 0
  foreach row_cells [list $first_row_cells $second_row_cells] y [list $y0 [expr { $y0 + $row_height }]] {
    set x $x0
    foreach master $row_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] [format "%s_%02d" $name $k]]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      lappend insts $inst
      incr k
    }
  }

  # Tie nets
  set lows {}
  set high NULL
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if { $master == "sg13g2_tielo" || $master == "sg13g2_tiehi" } {
      set net [odb::dbNet_create $block "[$inst getName]_tie"]
      foreach mterm [[$inst getMaster] getMTerms] {
        if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "OUTPUT" } {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      if { $master == "sg13g2_tielo" } {
        lappend lows [list $net 0]
      } else {
        set high $net
      }
      $inst setDoNotTouch 1
      incr tie_count
    }
  }

  # Connect the pins
  set low_index 0
  foreach inst $insts {
    set master [$inst getMaster]
    if { [lsearch {sg13g2_tielo sg13g2_tiehi} [$master getName]] >= 0 } {
      continue
    }
    set flop [expr { [$inst findITerm SCD] != "NULL" }]
    foreach mterm [$master getMTerms] {
      if { [lsearch {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] != "INPUT" } {
        continue
      }
      set pin [$inst findITerm [$mterm getName]]
      switch -- [$mterm getName] {
        CLK { $pin connect [[$block findBTerm $clock] getNet] }
        SCE { $pin connect $scan_enable }
        SCD { }
        RESET_B { $pin connect $high }
        default {
          lassign [lindex $lows $low_index] net used
          $pin connect $net
          incr used
          lset lows $low_index [list $net $used]
          if { $used == $tie_fanout } {
            incr low_index
          }
        }
      }
    }
    if { !$flop } {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  incr module_index
}
close $report

# Join the new cells' supply pins to the grid
global_connect
puts [format "Spare cells: %d modules, %d cells and %d tie cells" $module_index $spare_count $tie_count]
