# Read-back of the abstract and the timing views

set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
set failures 0

# Report the abstract's items once, in its own run; a timing view's run reads the abstract
# again only to compare with it
proc check { name passed detail } {
  if { $passed } {
    if { $::view == "lef" || ![string match lef_* $name] } {
      puts "check $name: PASS $detail"
    }
  } else {
    puts "check $name: FAIL $detail"
    incr ::failures
  }
}

# Expected outline from the final DEF, pins and directions from the pin order
if { ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} \
  [exec grep -m1 {^DIEAREA} $::env(HANDOFF_DEF)] -> x1 y1 x2 y2] } {
  puts "check lef_size: FAIL no DIEAREA in $::env(HANDOFF_DEF)"
  exit 1
}
set csv [open $out/qrec_pins.csv r]
set expected {}
while { [gets $csv line] >= 0 } {
  if { [string match "#*" $line] || [string match "pin,*" $line] } {
    continue
  }
  lassign [split $line ,] pin direction
  dict set expected $pin $direction
}
close $csv

# Read the abstract into the router
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $out/qrec.lef
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters $master
  }
}
set names [lmap master $masters { $master getName }]
check lef_macro [expr { $names == {qrec} }] "macros in qrec.lef: $names"
set master [lindex $masters 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Compare the size with the die, from the LEF's own origin
set width [expr { ($x2 - $x1) / double($dbu) }]
set height [expr { ($y2 - $y1) / double($dbu) }]
set size [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
check lef_size [expr { abs([lindex $size 0] - $width) < 0.001 && abs([lindex $size 1] - $height) < 0.001 }] \
  "SIZE [join $size { BY }] against the die's $width BY $height um"
check lef_class [expr { [$master getType] == "BLOCK" }] "CLASS [$master getType]"

# Compare the pins with the pin order
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    dict set supply_pins [$term getName] [$term getSigType]
  } else {
    dict set signal_pins [$term getName] [string tolower [$term getIoType]]
  }
}
set missing [lsort [lmap pin [dict keys $expected] { expr { [dict exists $signal_pins $pin] ? [continue] : $pin } }]]
set extra [lsort [lmap pin [dict keys $signal_pins] { expr { [dict exists $expected $pin] ? [continue] : $pin } }]]
set turned {}
dict for {pin direction} $signal_pins {
  if { [dict exists $expected $pin] && [dict get $expected $pin] != $direction } {
    lappend turned $pin
  }
}
check lef_pins [expr { [dict size $expected] > 0 && $missing == {} && $extra == {} && $turned == {} }] \
  "[dict size $signal_pins] signal pins against [dict size $expected] in the pin order;\
  missing {[lrange $missing 0 4]} extra {[lrange $extra 0 4]} direction {[lrange $turned 0 4]}"
check lef_supply [expr { $supply_pins == {VDD POWER VSS GROUND} }] "supply pins $supply_pins"

# Read one timing view and compare its cell with the abstract
# The timer takes a cell's pins from the first library that holds it, so each view is
# read in a run of its own.
if { $view != "lef" } {
  set corner $view
  set library_file $out/qrec_$corner.lib
  if { [catch { read_liberty $library_file } message] } {
    puts "check lib_$corner: FAIL read_liberty $library_file: $message"
    exit 1
  }
  set cell_names [lmap cell [get_lib_cells -quiet */*] { get_name $cell }]
  set library_names [lmap library [get_libs -quiet *] { get_name $library }]
  if { $cell_names != {qrec} || $library_names != "qrec_$corner" } {
    puts "check lib_$corner: FAIL libraries {$library_names} with cells {$cell_names}, qrec_$corner with qrec expected"
    exit 1
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet qrec_$corner/qrec/*] {
    set direction [get_property $pin direction]
    if { $direction in {input output inout} } {
      dict set lib_pins [get_name $pin] $direction
    }
  }
  set differ {}
  foreach pin [lsort -unique [concat [dict keys $lib_pins] [dict keys $signal_pins]]] {
    if { ![dict exists $lib_pins $pin] || ![dict exists $signal_pins $pin]
         || [dict get $lib_pins $pin] != [dict get $signal_pins $pin] } {
      lappend differ $pin
    }
  }
  check lib_$corner [expr { [dict size $lib_pins] > 0 && $differ == {} }] \
    "cell qrec with [dict size $lib_pins] pins; differing from the abstract {[lrange $differ 0 4]}"
}

if { $failures > 0 } {
  puts "handoff check: $failures failed"
  exit 1
}
