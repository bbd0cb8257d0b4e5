# Clock tree setup

# Estimate clock wires on M5, where the tree is routed, not at the platform's
# average of the lower layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk, so that the tree builder does not put them
# on one tree with the clock gates. cts_repair.tcl hangs them on the register
# tree's leaves.
set ::bpu_macro_clock_pins {}
set clock_net [[ord::get_db_block] findNet clk]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::bpu_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts_setup: [llength $::bpu_macro_clock_pins] macro clock pins taken off clk"
if {[llength $::bpu_macro_clock_pins] != 24} {
  error "expected 24 macro clock pins on clk, found [llength $::bpu_macro_clock_pins]"
}
