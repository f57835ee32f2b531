# Post-route clock leaf trim
#
# The tree is built and balanced on placement estimates. Once routed and
# extracted, its registers spread a little wider. These procs measure the
# register arrivals of a clock on the loaded parasitics and resize the drivers
# of the outermost leaves: a stronger size for a leaf whose registers come
# more than the aim after the earliest register, a weaker one for a leaf whose
# registers come more than the aim before the latest. Only leaves are
# touched, whose nets are short, so that the routed result keeps to what was
# timed; a leaf is one buffer or inverter whose loads are all registers of
# the clock. A size is kept only where the leaf's registers stay between the
# earliest and the latest of the clock and their slew stays in bounds, and
# each leaf moves no further than it needs, since every resized leaf also
# changes the load on its parent and so the arrivals of its neighbours.

source $::env(FLOW_SCRIPTS)/cts/clock_nets.tcl

# Register clock pins of a clock, macros aside, as a list of sta pins
proc qrec_cb_registers { clock } {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { $clock ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lappend registers $pin
  }
  return $registers
}

# Earliest and latest arrival, and the largest slew, of a list of pins
proc qrec_cb_span { pins } {
  set lo ""
  set hi ""
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set lo [expr { $lo == "" ? $arrival : min($lo, $arrival) }]
    set hi [expr { $hi == "" ? $arrival : max($hi, $arrival) }]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
  }
  return [list $lo $hi $slew]
}

# Skew of a clock's registers on the loaded parasitics
proc qrec_cb_skew { clock } {
  lassign [qrec_cb_span [qrec_cb_registers $clock]] lo hi
  return [expr { $hi - $lo }]
}

# Leaves of a clock: a dict of leaf driver (db instance) to its register pins
proc qrec_cb_leaves { registers } {
  set on_leaf [dict create]
  foreach pin $registers {
    dict set on_leaf [sta::sta_to_db_pin $pin] $pin
  }
  set leaves [dict create]
  set seen [dict create]
  foreach pin $registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set driver [qrec_net_driver $net]
    if { $driver == "NULL" || ![qrec_is_buffer [$driver getInst]] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set pins {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if { $iterm == $driver } {
        continue
      }
      if { ![dict exists $on_leaf $iterm] } {
        set only_registers 0
        break
      }
      lappend pins [dict get $on_leaf $iterm]
    }
    if { $only_registers } {
      dict set leaves [$driver getInst] $pins
    }
  }
  return $leaves
}

# Sizes of a cell's function, weakest first
proc qrec_cb_sizes { master } {
  set family [regsub {_[0-9]+$} $master {}]
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set other [get_name $cell]
    set strength [regsub {^.*_} $other {}]
    if { [string is integer -strict $strength] } {
      lappend sizes [list $strength $other]
    }
  }
  return [lmap item [lsort -unique -integer -index 0 $sizes] { lindex $item 1 }]
}

# Where the outline sets QREC_BALANCE_HEADROOM, a new size must keep its
# registers that far (ns) inside the clock's span on the loaded parasitics:
# on the full outline with spares, leaves taken down to the weakest sizes
# came out up to 42 ps later once rerouted and extracted, past the latest
# register.
proc qrec_cb_headroom { } {
  if { [info exists ::env(QREC_BALANCE_HEADROOM)] } {
    return $::env(QREC_BALANCE_HEADROOM)
  }
  return 0
}

# Where the outline sets QREC_BALANCE_ONE_SIZE, a leaf moves one size a
# round, so that the error of each estimate stays small.
proc qrec_cb_one_size { } {
  return [expr { [info exists ::env(QREC_BALANCE_ONE_SIZE)] && $::env(QREC_BALANCE_ONE_SIZE) }]
}

# One round. Late leaves first, then early ones. Each leaf takes the size
# nearest its own that brings it within the aim of the clock's earliest (late
# leaves) or latest (early leaves) register; where no size does, the one that
# comes nearest. Returns {skew resized_db_instances}.
proc qrec_cb_round { clock aim max_slew } {
  set headroom [qrec_cb_headroom]
  set registers [qrec_cb_registers $clock]
  if { [llength $registers] == 0 } {
    utl::error FLW 982 "Clock balance: no register on $clock."
  }
  lassign [qrec_cb_span $registers] first last
  set skew [expr { $last - $first }]
  if { $skew <= $aim } {
    return [list $skew {}]
  }
  puts [format "clock balance: %s skew %.3f ns over the aim of %.3f" $clock $skew $aim]
  set leaves [qrec_cb_leaves $registers]
  set resized {}
  foreach side {late early} {
    dict for {inst pins} $leaves {
      lassign [qrec_cb_span $pins] lo hi
      if { ($side == "late" && $hi <= $first + $aim) || ($side == "early" && $lo >= $last - $aim) } {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set sizes [qrec_cb_sizes $master]
      set index [lsearch -exact $sizes $master]
      if { $side == "late" } {
        set tries [lrange $sizes [expr { $index + 1 }] end]
      } else {
        set tries [lreverse [lrange $sizes 0 [expr { $index - 1 }]]]
      }
      if { [qrec_cb_one_size] } {
        set tries [lrange $tries 0 0]
      }
      set best $master
      set best_value [expr { $side == "late" ? $hi : $lo }]
      foreach cell $tries {
        replace_cell $name $cell
        lassign [qrec_cb_span $pins] new_lo new_hi new_slew
        if { $new_lo < $first + $headroom || $new_hi > $last - $headroom || $new_slew > $max_slew } {
          continue
        }
        if { ($side == "late" && $new_hi < $best_value) || ($side == "early" && $new_lo > $best_value) } {
          set best $cell
          set best_value [expr { $side == "late" ? $new_hi : $new_lo }]
        }
        if { ($side == "late" && $new_hi <= $first + $aim) || ($side == "early" && $new_lo >= $last - $aim) } {
          break
        }
      }
      replace_cell $name $best
      if { $best != $master } {
        lassign [qrec_cb_span $pins] new_lo new_hi
        puts [format "clock balance: %s leaf %s from %s to %s, %.3f to %.3f ns (was %.3f to %.3f)" $side \
          $name $master $best $new_lo $new_hi $lo $hi]
        lappend resized $inst
      }
    }
  }
  return [list $skew $resized]
}

# Register pins below a tree cell, through buffers
proc qrec_cb_below { inst on_leaf } {
  set pins {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { $iterm == $output } {
        continue
      }
      if { [dict exists $on_leaf $iterm] } {
        lappend pins [dict get $on_leaf $iterm]
      } elseif { [qrec_is_buffer [$iterm getInst]] } {
        lappend pins {*}[qrec_cb_below [$iterm getInst] $on_leaf]
      }
    }
  }
  return $pins
}

# One round on the tree cells above the outermost leaves. A late leaf that is
# already strong, or an early one that is already weak, is held by the tree
# cell above it, which also drives its neighbours: that cell, and those
# above it up to QREC_BALANCE_PARENT_LEVELS, the clock gate or the trunk, and over no more than
# QREC_BALANCE_PARENT_SINKS registers, take the size that brings the
# registers below them nearest the aim without leaving the clock's span.
# Returns {skew resized_db_instances}.
proc qrec_cb_parent_round { clock aim max_slew } {
  set headroom [qrec_cb_headroom]
  set registers [qrec_cb_registers $clock]
  lassign [qrec_cb_span $registers] first last
  set skew [expr { $last - $first }]
  if { $skew <= $aim } {
    return [list $skew {}]
  }
  set on_leaf [dict create]
  foreach pin $registers {
    dict set on_leaf [sta::sta_to_db_pin $pin] $pin
  }
  set parents [dict create]
  dict for {inst pins} [qrec_cb_leaves $registers] {
    lassign [qrec_cb_span $pins] lo hi
    if { $hi > $first + $aim } {
      set side late
    } elseif { $lo < $last - $aim } {
      set side early
    } else {
      continue
    }
    set cell $inst
    for { set level 0 } { $level < $::env(QREC_BALANCE_PARENT_LEVELS) } { incr level } {
      set driver [qrec_net_driver [[$cell findITerm A] getNet]]
      if { $driver == "NULL" || ![qrec_is_buffer [$driver getInst]] } {
        break
      }
      set cell [$driver getInst]
      if { ![dict exists $parents $cell] } {
        dict set parents $cell $side
      }
    }
  }
  puts [format "clock balance: %s skew %.3f ns, %d tree cells above the outermost leaves" $clock $skew \
    [dict size $parents]]
  set resized {}
  dict for {inst side} $parents {
    set pins [qrec_cb_below $inst $on_leaf]
    if { [llength $pins] == 0 || [llength $pins] > $::env(QREC_BALANCE_PARENT_SINKS) } {
      continue
    }
    lassign [qrec_cb_span $pins] lo hi
    if { ($side == "late" && $hi <= $first + $aim) || ($side == "early" && $lo >= $last - $aim) } {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set sizes [qrec_cb_sizes $master]
    set index [lsearch -exact $sizes $master]
    if { $side == "late" } {
      set tries [lrange $sizes [expr { $index + 1 }] end]
    } else {
      set tries [lreverse [lrange $sizes 0 [expr { $index - 1 }]]]
    }
    set best $master
    set best_value [expr { $side == "late" ? $hi : $lo }]
    foreach cell $tries {
      replace_cell $name $cell
      lassign [qrec_cb_span $pins] new_lo new_hi new_slew
      if { $new_lo < $first + $headroom || $new_hi > $last - $headroom || $new_slew > $max_slew } {
        continue
      }
      if { ($side == "late" && $new_hi < $best_value) || ($side == "early" && $new_lo > $best_value) } {
        set best $cell
        set best_value [expr { $side == "late" ? $new_hi : $new_lo }]
      }
      if { ($side == "late" && $new_hi <= $first + $aim) || ($side == "early" && $new_lo >= $last - $aim) } {
        break
      }
    }
    replace_cell $name $best
    if { $best != $master } {
      puts [format "clock balance: %s tree cell %s from %s to %s, %s register below it %.3f ns (was %.3f)" \
        $side $name $master $best [expr { $side == "late" ? "latest" : "earliest" }] $best_value \
        [expr { $side == "late" ? $hi : $lo }]]
      lappend resized $inst
    }
  }
  return [list $skew $resized]
}

