# Routing of the changed nets with every other net held

source $::env(SCRIPTS_DIR)/util.tcl

# Read the patched layout as DEF, in a session of its own
# The router moves wires of ordinary nets, fixed ones included, to make way,
# so every net but the changed ones becomes special, with its wires as
# special wires, which the router leaves alone.
set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/8_mask_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set handle [open $results/8_mask_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 1010 "Changed net $name is not in the patched layout."
  }
  dict set changed $name 1
}
close $handle

# Hold every other net
# Wire segments become special boxes of the same extent, and vias special
# vias at the same origin.
set held {}
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  lappend held $net
  if { $wire == "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] \
        NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
puts "metal route: [llength $held] nets held as special wiring ($boxes shapes), [dict size $changed] nets to route"

# Route the changed nets
# Antennas are cured by the routing alone: no diode or other cell is added.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -critical_nets_percentage 0 -congestion_report_file $::env(REPORTS_DIR)/8_mask_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/8_mask_route_drc.rpt -bridge_antennas -no_timing \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(QREC_MASK_SEED) -verbose 1

# Count what is left on the changed nets
set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted $name
  }
}
set drc 0
if { [file exists $::env(REPORTS_DIR)/8_mask_route_drc.rpt] } {
  set handle [open $::env(REPORTS_DIR)/8_mask_route_drc.rpt]
  set drc [regexp -all {violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_mask_antennas.log]
set handle [open $::env(REPORTS_DIR)/8_mask_route.rpt w]
puts $handle "Nets held as special wiring: [llength $held]"
puts $handle "Nets routed: [dict size $changed]"
puts $handle "Nets left unrouted: [llength $unrouted] [join $unrouted { }]"
puts $handle "Router violations: $drc"
puts $handle "Antenna violations: $antennas"
close $handle
puts "metal route: [llength $unrouted] nets unrouted, $drc router violations, $antennas antenna violations"

# Write the routed nets
# Only their wiring is taken from here. The held wiring is dropped first,
# since DEF has no form for a special box of odd width, such as the router's
# small pin patches.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $results/8_mask_routed.def
