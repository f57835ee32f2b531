# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Pair each flop master with its scan twin
set twins [dict create]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { ![dict exists $twins $name] } {
    set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
    if { $twin == "NULL" || $twin == $master } {
      utl::error FLW 911 "No scan twin for flop master $name."
    }
    dict set twins $name $twin
  }
  lappend flops $inst
}

# Replace each flop by its twin under the same name
set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [dict get $twins [[$inst getMaster] getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr count
}

puts "Scan swap: $count flops replaced by [lsort -unique [lmap {name twin} $twins {$twin getName}]]"
