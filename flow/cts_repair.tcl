# Timing repair after the clock tree

# Clock each SRAM from a buffer of its own, fed from the net that feeds the
# nearest register leaf, so that it sits at the leaves' level of the register
# tree. Hung on a leaf itself, an SRAM's clock pins slowed that leaf's edge
# past the clock slew limit.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [string match *gated_clk* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
      break
    }
  }
}
puts "cts_repair: [llength $leaves] register leaves to choose from"
if {[llength $leaves] == 0} {
  error "no leaf of the register tree found"
}
set sram_pins {}
foreach pin $::bpu_macro_clock_pins {
  lassign $pin inst_name mterm_name
  dict lappend sram_pins $inst_name $mterm_name
}
set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
dict for {inst_name mterm_names} $sram_pins {
  set macro [$block findInst $inst_name]
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm [lindex $mterm_names 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Place the buffer just outside the macro's pin edge
  set buffer [odb::dbInst_create $block $clock_buffer_master "clkbuf_sram_$sram_index"]
  set sram_net [odb::dbNet_create $block "clk_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  foreach mterm_name $mterm_names {
    [$macro findITerm $mterm_name] connect $sram_net
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  puts [format "cts_repair: %s (%s) on clkbuf_sram_%d from %s, leaf %.1f um away" $inst_name $mterm_names \
    $sram_index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
detailed_placement

# Stitch the scan chains again in the order of the clock leaves
source $::env(BPU_ROOT)/flow/scan_restitch.tcl
detailed_placement

# Move the clock muxes' clk inputs from the end of the delay chain that the
# tree builder put in front of them to the chain's start, and remove the
# chain. The chain balanced the cfg_clk and tck trees against clk in shift
# but overshot by some 350 ps, so every scan hop into those trees missed hold.
# Without it they run early in shift, as they do in func from their own ports.
set mux_pins {}
foreach mux {u_clock_reset/u_cfg_clk_mux/u_mux u_clock_reset/u_tck_mux/u_mux} {
  lappend mux_pins [[$block findInst $mux] findITerm A1]
}
foreach mux_pin $mux_pins {
  set end_net [$mux_pin getNet]
  set net $end_net
  set chain {}
  set previous ""
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
        set driver $inst
      } elseif {$iterm ni $mux_pins && $inst != $previous && ![string match clkload* [$inst getName]]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver == "" || ![regexp {(^|/)(delaybuf|clkbuf_leaf)_} [$driver getName]]} {
      break
    }
    lappend chain $driver
    set previous $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  foreach pin $mux_pins {
    if {[$pin getNet] == $end_net} {
      $pin disconnect
      $pin connect $net
    }
  }
  set chain_nets {}
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    lappend chain_nets $output
    foreach iterm [$output getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach chain_net $chain_nets {
    odb::dbNet_destroy $chain_net
  }
  puts "cts_repair: [llength $chain] chain buffers removed, clock muxes now on [$net getName]"
}

# Feed the cfg_clk mux from the clk port, ahead of the tree, so that the
# balance chain below gives its tree the same insertion in shift as in func
set cfg_clk_input [[$block findInst u_clock_reset/u_cfg_clk_mux/u_mux] findITerm A1]
$cfg_clk_input disconnect
$cfg_clk_input connect [[$block findBTerm clk] getNet]

# Read the constraints again, so that port budgets count from the built tree.
# The shift constraints cannot follow in this session, because a port delay
# with a reference pin cannot be replaced.
set ::clock_tree_built 1
set ::bpu_input_hold_margin $::env(BPU_INPUT_HOLD_MARGIN)
read_sdc $::env(BPU_SDC_DIR)/func.sdc
estimate_parasitics -placement

# Balance the cfg_clk tree's insertion to clk's. The cfg_clk tree starts at
# its own port and reaches its registers some 300 ps before clk reaches its
# own, and a cfg_clk falling edge lands on a clk rising edge, so every scan
# hop from a cfg_clk lockup latch into a clk register missed hold. A chain of
# clock buffers goes between the cfg_clk mux and its tree, so that the delay
# counts in func (cfg_clk port) and in shift (clk through the mux) alike.
proc bpu_mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register clocked by $clock"
  }
  return [expr {$sum / $count}]
}

proc bpu_add_chain_buffer {mux_name index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set mux [$block findInst $mux_name]
  set output [$mux findITerm Y]
  set tree_net [$output getNet]
  set name "clkbal_${index}_cfg_clk"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_in"]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
}

set cfg_mux u_clock_reset/u_cfg_clk_mux/u_mux
set clk_mean [bpu_mean_clock_arrival clk]
set cfg_mean [bpu_mean_clock_arrival cfg_clk]
puts [format "cts_repair: mean late arrival clk %.1f ps, cfg_clk %.1f ps" $clk_mean $cfg_mean]
set added 0
while {$cfg_mean < $clk_mean} {
  bpu_add_chain_buffer $cfg_mux $added
  incr added
  estimate_parasitics -placement
  set before $cfg_mean
  set cfg_mean [bpu_mean_clock_arrival cfg_clk]
  set step [expr {$cfg_mean - $before}]
  puts [format "cts_repair: %d balance buffers, cfg_clk %.1f ps" $added $cfg_mean]
  if {$step <= 1.0 || $added > 40} {
    error "cfg_clk balance does not converge"
  }
  # Stop at the buffer count nearest to clk's mean
  if {$cfg_mean > $clk_mean && $cfg_mean - $clk_mean > $clk_mean - $before} {
    set block [ord::get_db_block]
    incr added -1
    set last [$block findInst "clkbal_${added}_cfg_clk"]
    set in_net [[$last findITerm A] getNet]
    set out_net [[$last findITerm Y] getNet]
    set driver [[$block findInst $cfg_mux] findITerm Y]
    odb::dbInst_destroy $last
    $driver disconnect
    odb::dbNet_destroy $in_net
    $driver connect $out_net
    estimate_parasitics -placement
    set cfg_mean [bpu_mean_clock_arrival cfg_clk]
    break
  }
}
puts [format "cts_repair: cfg_clk balanced with %d buffers, mean late arrival clk %.1f ps, cfg_clk %.1f ps" \
  $added [bpu_mean_clock_arrival clk] $cfg_mean]
repair_timing_helper -setup

# Allow the delay cells for hold repair only
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
