# Cone indexes and functions shared by the ECO stages

# Index the base layout
# Registers are matched by name without synthesis's cell suffix. Every
# signal net is filed under the source it carries through buffers.
proc cone_index_base { block } {
  global base_register base_by_name nets_of_signal
  array set base_register {}
  array set base_by_name {}
  array set nets_of_signal {}
  foreach inst [$block getInsts] {
    set name [holdoff_unescape [$inst getName]]
    set kind [holdoff_kind [[$inst getMaster] getName]]
    set base_by_name($name) $inst
    if { $kind == "flop" } {
      set base_register([holdoff_register_key $name]) $inst
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    lappend nets_of_signal([holdoff_base_signal $net]) $net
  }
}

# Find the driver, loads and kind of every cell and net of the patched netlist
proc cone_index_patch { } {
  global patch_driver patch_loads patch_kind patch_register
  array set patch_driver {}
  array set patch_loads {}
  foreach name [array names ::holdoff_cells] {
    set outputs [holdoff_outputs $::holdoff_cells($name)]
    dict for {pin net} $::holdoff_pins($name) {
      if { $pin in $outputs } {
        set patch_driver($net) [list $name $pin]
      } else {
        lappend patch_loads($net) [list $name $pin]
      }
    }
  }
  array set patch_kind {}
  array set patch_register {}
  foreach name [array names ::holdoff_cells] {
    set patch_kind($name) [holdoff_kind $::holdoff_cells($name)]
    if { $patch_kind($name) == "flop" } {
      set patch_register([holdoff_register_key $name]) $name
    }
  }
}

# Signal of a patched net, as the base files it, or the patched cell that
# must be copied to make it
proc patch_signal { net } {
  global patch_driver patch_kind base_register
  if { ![info exists patch_driver($net)] } {
    return "port:$net"
  }
  lassign $patch_driver($net) name pin
  switch $patch_kind($name) {
    tie_hi -
    tie_lo {
      return $patch_kind($name)
    }
    flop {
      set key [holdoff_register_key $name]
      if { [info exists base_register($key)] } {
        return "reg:$key/$pin"
      }
      return "new:$name/$pin"
    }
    buffer {
      return [patch_signal [dict get $::holdoff_pins($name) A]]
    }
    inverter -
    logic {
      return "new:$name/$pin"
    }
    default {
      return "inst:$name/$pin"
    }
  }
}

proc leaf_of { signal } {
  return [string trimleft $signal !]
}

# Base side: a signal is a leaf unless a logic gate drives it
proc base_gate_of { signal } {
  if { [regexp {^!?inst:(.*)/(\w+)$} $signal -> name pin] && [info exists ::base_by_name($name)] } {
    set inst $::base_by_name($name)
    if { [holdoff_kind [[$inst getMaster] getName]] == "logic" } {
      return [list $inst $pin]
    }
  }
  return ""
}

# Input functions of whole cones
# Every leaf (register output, port, macro output, clock gate) gets the
# same random word of word_bits patterns on both sides, and each side
# evaluates its gates over these words. Where word_bias is set, the upper
# half of each word is shared out among its entries k, and a leaf bit there
# is 1 with probability 1 - 2^-(k+1) (k > 0) or 2^-(k+1) (k < 0), so that
# wide AND and OR conditions are met too.
proc leaf_word { leaf } {
  global leaf_words word_bits
  if { ![info exists leaf_words($leaf)] } {
    set value 0
    for { set bit 0 } { $bit < $word_bits } { incr bit 32 } {
      set value [expr { ($value << 32) | [random_chunk [word_bias_at $bit]] }]
    }
    set leaf_words($leaf) $value
  }
  return $leaf_words($leaf)
}

# Bias of the 32 patterns from bit on, 0 for even
proc word_bias_at { bit } {
  global word_bits
  if { ![info exists ::word_bias] || [llength $::word_bias] == 0 } {
    return 0
  }
  set shares [llength $::word_bias]
  set even [expr { $word_bits / 2 }]
  if { $bit < $even } {
    return 0
  }
  return [lindex $::word_bias [expr { ($bit - $even) * $shares / ($word_bits - $even) }]]
}

# 32 random bits, joined by OR (k > 0) or AND (k < 0) over |k| + 1 draws
proc random_chunk { bias } {
  set chunk [expr { int(rand() * 4294967296.0) }]
  for { set k 0 } { $k < abs($bias) } { incr k } {
    set other [expr { int(rand() * 4294967296.0) }]
    set chunk [expr { $bias > 0 ? $chunk | $other : $chunk & $other }]
  }
  return $chunk
}

proc patch_reaches_new { net } {
  global patch_new_of patch_driver patch_kind
  if { ![info exists patch_new_of($net)] } {
    set signal [patch_signal $net]
    set patch_new_of($net) 0
    if { [string match new:* $signal] } {
      lassign $patch_driver($net) name pin
      if { $patch_kind($name) ni {logic inverter} } {
        set patch_new_of($net) 1
      } else {
        set outputs [holdoff_outputs $::holdoff_cells($name)]
        dict for {input input_net} $::holdoff_pins($name) {
          if { $input ni $outputs && [patch_reaches_new $input_net] } {
            set patch_new_of($net) 1
            break
          }
        }
      }
    }
  }
  return $patch_new_of($net)
}

proc base_word { signal } {
  global base_words word_mask
  set plain [leaf_of $signal]
  if { ![info exists base_words($plain)] } {
    set gate [base_gate_of $plain]
    if { $plain == "tie_hi" } {
      set value $word_mask
    } elseif { $plain == "tie_lo" } {
      set value 0
    } elseif { $gate == "" } {
      set value [leaf_word $plain]
    } else {
      lassign $gate inst pin
      set inputs [dict create]
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
          continue
        }
        dict set inputs [[$iterm getMTerm] getName] [base_word [holdoff_base_signal [$iterm getNet]]]
      }
      set value [holdoff_evaluate [[$inst getMaster] getName] $pin $inputs $word_mask]
    }
    set base_words($plain) $value
  }
  if { [string index $signal 0] == "!" } {
    return [expr { ~$base_words($plain) & $word_mask }]
  }
  return $base_words($plain)
}

proc patch_word { net } {
  global patch_words patch_driver patch_kind word_mask
  if { [info exists patch_words($net)] } {
    return $patch_words($net)
  }
  set signal [patch_signal $net]
  if { $signal == "tie_hi" } {
    set value $word_mask
  } elseif { $signal == "tie_lo" } {
    set value 0
  } elseif { ![string match new:* $signal] || $patch_kind([lindex $patch_driver($net) 0]) ni {logic inverter} } {
    set value [leaf_word $signal]
  } else {
    lassign $patch_driver($net) name pin
    set outputs [holdoff_outputs $::holdoff_cells($name)]
    set inputs [dict create]
    dict for {input input_net} $::holdoff_pins($name) {
      if { $input ni $outputs } {
        dict set inputs $input [patch_word $input_net]
      }
    }
    set value [holdoff_evaluate $::holdoff_cells($name) $pin $inputs $word_mask]
  }
  set patch_words($net) $value
  return $value
}

# True when a base input pin and the same pin of the patched cell carry
# different functions
proc next_state_differs { iterm name pin } {
  if { ![dict exists $::holdoff_pins($name) $pin] } {
    return [expr { $iterm != "NULL" && [$iterm getNet] != "NULL" }]
  }
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return 1
  }
  set base_signal [holdoff_base_signal [$iterm getNet]]
  set patch_net [dict get $::holdoff_pins($name) $pin]
  if { [patch_reaches_new $patch_net] } {
    return 1
  }
  return [expr { [base_word $base_signal] != [patch_word $patch_net] }]
}
