# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(BPU_SCAN_CHAINS)

# Make a new net under a unique name
proc new_net {block prefix} {
  set index 0
  while {[$block findNet "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "${prefix}_$index"]
}

# Return the net on an output pin, made if the pin has none
proc output_net {block iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block $prefix]
    $iterm connect $net
  }
  return $net
}

# Return the first instance pin of a given direction on a net
proc pin_on_net {net output} {
  foreach iterm [$net getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Collect scan flops with their place, clock tree and edge
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match "SDF*" $cell]} continue
  set name [$inst getName]
  set clocks {}
  foreach clock [get_property [get_pins "$name/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan_stitch.tcl: $name has clocks {$clocks}, not one"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set falling [string match "SDFL*" $cell]
  lappend flops [list $inst $x $y [lindex $clocks 0] $falling]
}
set flop_count [llength $flops]
puts "scan_stitch.tcl: $flop_count scan flops"

# Order the chains by placement
set placement_file [file join $::env(OBJECTS_DIR) scan_placement.txt]
set order_file [file join $::env(OBJECTS_DIR) scan_order.txt]
set placement [open $placement_file w]
set core [$block getCoreArea]
puts $placement "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $placement "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
# Once the clock tree is built, each flop is ordered as if it stood near
# the centre of its clock leaf, so that a chain takes a leaf's flops in a row
set leaf_order [expr {[info exists ::bpu_scan_leaf_order] && $::bpu_scan_leaf_order}]
set leaf_centres {}
if {$leaf_order} {
  foreach flop $flops {
    lassign $flop inst x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaf_centres $leaf [list $x $y]
  }
  dict for {leaf places} $leaf_centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    dict set leaf_centres $leaf [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
}
set by_name {}
foreach flop $flops {
  lassign $flop inst x y clock falling
  set name [$inst getName]
  dict set by_name $name $flop
  if {$leaf_order} {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [dict get $leaf_centres $leaf] centre_x centre_y
    set order_x [format %.3f [expr {$centre_x + $::bpu_scan_leaf_spread * ($x - $centre_x)}]]
    set order_y [format %.3f [expr {$centre_y + $::bpu_scan_leaf_spread * ($y - $centre_y)}]]
    puts $placement "flop $name $order_x $order_y $clock $falling [string map {" " _} $leaf] $x $y"
  } else {
    puts $placement "flop $name $x $y $clock $falling"
  }
}
close $placement
puts [exec python3 $::env(BPU_ROOT)/scripts/scan_order.py $placement_file $order_file --chains $chain_count]

set ordered {}
set order [open $order_file]
while {[gets $order line] >= 0} {
  lassign [split $line " "] chain name
  dict lappend ordered $chain [dict get $by_name $name]
}
close $order
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [dict get $ordered $chain]
}

# Find the scan ports' nets, behind the port buffers where there are any
proc scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_in_net"]
    $bterm connect $net
  }
  set load [pin_on_net $net 0]
  if {$load ne "NULL" && [string match "BUF*" [[[$load getInst] getMaster] getName]]} {
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# Return the pin that drives scan_out, after removing its tie-off
proc scan_output_pin {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [pin_on_net $net 1]
  set sink "NULL"
  if {$driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    if {[$sink getNet] eq "NULL"} {
      return $sink
    }
    set driver [pin_on_net [$sink getNet] 1]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match "TIELO*" [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: $port is driven by [$tie getName], not a tie-off"
    }
    set tie_net [$driver getNet]
    if {$sink ne "NULL"} {
      $sink disconnect
    } else {
      $driver disconnect
    }
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  return $sink
}

# Stitch, with a lockup latch wherever the chain passes between clock trees.
# The latch is clocked from the leaf net of the flop before it and is open
# while that clock is low, so the next tree samples a value held for half a
# period whatever the skew between the trees.
set flavour [regsub {^.*_ASAP7_75t_} [[[lindex $flops 0 0] getMaster] getName] ""]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set order_path [expr {$leaf_order ? [file join $::env(RESULTS_DIR) scan_chains_cts.txt] : $::env(BPU_SCAN_ORDER)}]
set hand_off [open $order_path w]
puts $hand_off "# Scan chains of bpu, generated by flow/scan_stitch.tcl"
puts $hand_off "# chain position instance cell clock x_um y_um"
set lockups 0
set long_hops 0
set longest 0.0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_input_net $block "scan_in\[$chain\]"]
  set previous {}
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y clock falling
    if {[llength $previous] > 0} {
      lassign $previous previous_inst previous_x previous_y previous_clock
      set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      set longest [expr {max($longest, $hop)}]
      if {$hop > 30.0} {
        incr long_hops
      }
      if {$clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [new_net $block "scan_lockup_net_$chain"]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
        $latch setPlacementStatus PLACED
        puts $hand_off "$chain $position [$latch getName] [$latch_master getName] $previous_clock $previous_x $previous_y"
        incr position
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_net_$chain"]
    puts $hand_off "$chain $position [$inst getName] [[$inst getMaster] getName] $clock $x $y"
    incr position
    set previous $flop
  }

  # Drive scan_out through a buffer at the chain's last flop
  set sink [scan_output_pin $block "scan_out\[$chain\]"]
  if {$sink eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    [$buffer findITerm Y] connect $port_net
    set sink [$buffer findITerm A]
    lassign $previous previous_inst previous_x previous_y
    $buffer setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  $sink connect $net
  lappend lengths [llength [lindex $chains $chain]]
}
close $hand_off

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan_stitch.tcl: $chain_count chains of {$lengths} flops, spread $spread"
puts "scan_stitch.tcl: $lockups lockup latches, longest hop [format %.1f $longest] um, $long_hops hops over 30 um"
puts "scan_stitch.tcl: order written to $order_path"

# Buffer the scan_en tree. The flow's constraints hold it at 0, so the
# flow's own repair leaves alone this net with one load per flop.
if {!$leaf_order} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Give each scan input a buffer at its port, ahead of the tree above. Ports
# were buffered before the chains existed, when scan_in[0] fed a tie-off and
# scan_en was held at 0.
set port_buffer_master "BUFx4_ASAP7_75t_$flavour"
estimate_parasitics -placement
set port_buffers 0
set scan_inputs [list scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
}
foreach port $scan_inputs {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_master \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "scan_port_buffer_$port_buffers" -net_name "scan_port_net_$port_buffers"
  incr port_buffers
}
puts "scan_stitch.tcl: $port_buffers scan inputs given a port buffer"
