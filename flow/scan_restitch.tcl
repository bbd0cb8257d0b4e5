# Scan chain restitch by clock leaf

# Runs once the clock tree is built and before hold repair. A hop between two
# clock leaves needs a hold cell and a hop inside one leaf does not, so the
# chains are taken apart and stitched again in the order of the leaves.
set block [ord::get_db_block]

# Open every scan input and scan_out buffer input, and remove the lockup latches
set opened 0
set removed_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
      incr opened
    }
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set output_net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getBTerms]] == 0 && [llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    incr removed_cells
  }
}
for {set chain 0} {$chain < $::env(BPU_SCAN_CHAINS)} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [[$iterm getInst] findITerm A] disconnect
    }
  }
}

# Remove buffers left with no load, which repair put on the old hops
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst getSourceType] eq "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clkbuf* [$inst getName]]
        || ($input_net ne "NULL" && [llength [$input_net getBTerms]] > 0)} {
      continue
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_cells
      set found 1
    }
  }
}
puts "scan_restitch.tcl: $opened scan inputs opened, $removed_cells latches and buffers removed"

# Stitch again, each flop ordered near its leaf's centre
set ::bpu_scan_leaf_order 1
set ::bpu_scan_leaf_spread 0.0
source $::env(BPU_ROOT)/flow/scan_stitch.tcl
set ::bpu_scan_leaf_order 0
