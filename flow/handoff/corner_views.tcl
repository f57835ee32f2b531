# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Only this corner's libraries are loaded. With several, the fast view takes the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "handoff views: FAIL one corner per session, got '$corner'"
  exit 1
}
set out $::env(HANDOFF_OUT)
set scale $::env(HANDOFF_CAP_SCALE)
puts "handoff views: $::env(RESULTS_DIR)/6_final.odb at the $corner corner"
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed layout with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/qrec_$corner.spef.nominal

# Scale every capacitance by the corner's factor through the unit line
set nominal [open $out/qrec_$corner.spef.nominal r]
set spef [open $out/qrec_$corner.spef w]
set scaled 0
while { [gets $nominal line] >= 0 } {
  if { !$scaled && [regexp {^\*C_UNIT\s+1\s+(\S+)$} $line -> unit] } {
    set line "*C_UNIT $scale $unit"
    set scaled 1
  }
  puts $spef $line
}
close $nominal
close $spef
file delete $out/qrec_$corner.spef.nominal
if { !$scaled } {
  puts "handoff views: FAIL no *C_UNIT 1 line in the extracted parasitics"
  exit 1
}
puts "handoff views: qrec_$corner.spef, capacitance scaled by $scale"

# Time the block with its own parasitics and the views' constraints
read_spef $out/qrec_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Keep the tree's insertion delay in the arcs, not as source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name qrec_$corner -cell_name qrec $out/qrec_$corner.lib
puts "handoff views: qrec_$corner.lib written"
