# Macro clock pins off the tree

# Take every SRAM clock pin off its clock net before the tree is built, so that
# the builder balances the registers alone. The pins are hung back on earlier
# points of the tree after it is built.
set ::qrec_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::qrec_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clocks: [llength $::qrec_macro_clocks] pins taken off the clock nets"
