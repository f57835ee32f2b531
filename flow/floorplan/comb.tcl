# Macro roles

# Return a dict from role (record0, baseline2, fifo1, ...) to macro instance.
# The kind comes from the kit cell, baseline and pulse from the instance name,
# the front end from the first index in the instance name, and the FIFO word
# half (low bits 0, high bits 1) from the name too.
proc qrec_macro_roles { } {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [string match *_1P_512x64_* $master] } {
      set kind record
    } elseif { [string match *_2P_512x32_* $master] } {
      set kind fifo
    } elseif { [string match *_1P_512x32_* $master] && [regexp -nocase {base} $name] } {
      set kind baseline
    } elseif { [string match *_1P_512x32_* $master] && [regexp -nocase {pulse} $name] } {
      set kind pulse
    } else {
      utl::error FLW 921 "Macro $name ($master) has no role in the floorplan."
    }
    if { $kind == "fifo" && [regexp -nocase {low} $name] } {
      set index 0
    } elseif { $kind == "fifo" && [regexp -nocase {high} $name] } {
      set index 1
    } elseif { ![regexp {(\d+)} $name -> index] } {
      utl::error FLW 922 "Macro $name carries no index in its name."
    }
    set role $kind$index
    if { [dict exists $roles $role] } {
      utl::error FLW 923 "Macros [[dict get $roles $role] getName] and $name both take the role $role."
    }
    dict set roles $role $inst
  }
  foreach role {record0 record1 record2 record3 baseline0 baseline1 baseline2 baseline3
                pulse0 pulse1 pulse2 pulse3 fifo0 fifo1} {
    if { ![dict exists $roles $role] } {
      utl::error FLW 924 "No macro found for the role $role."
    }
  }
  return $roles
}
