# Timing repair after the clock tree

# Hang each SRAM clock pin on the nearest leaf of the register tree, so that
# the SRAMs are clocked with the free registers and not with the clock gates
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
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
  }
}
puts "cts_repair: [llength $leaves] register leaves to choose from"
if {[llength $leaves] == 0} {
  error "no leaf of the register tree found"
}
foreach pin $::bpu_macro_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  $iterm connect $best
  puts [format "cts_repair: %s/%s on %s, %.1f um" $inst_name $mterm_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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

# Read the constraints again, so that port budgets count from the built tree.
# The shift constraints cannot follow in this session, because a port delay
# with a reference pin cannot be replaced.
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/func.sdc
estimate_parasitics -placement
repair_timing_helper -setup

# Allow the delay cells for hold repair only
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
