# Spare cell mapping

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source [setting SPARE_MAP_IN]
set netlist [setting SPARE_MAP_OUT]
set cells [setting SPARE_MAP_CELLS]
set top [setting SPARE_MAP_TOP]
puts "spare map: $source onto [llength $cells] cell types"

# Read the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar every cell but the spare types
set_dont_use [get_lib_cells *]
unset_dont_use $cells
set_thread_count 1

read_rtl -top $top $source
synthesize
write_netlist -flat $netlist
report_cell_usage
