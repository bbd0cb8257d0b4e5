# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the func mode on the extracted wires of the routed database
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/func.sdc
foreach corner {WC BC} {
  read_spef -corner $corner $::env(BPU_ECO_SPEF)
}
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -violators
}
eco_report "before"

# Note where every cell stands, to find what the repair moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Give scan_en and scan_in[0] a port buffer. The flow's port buffering ran
# before scan stitching, when these ports still drove tie-offs.
set buffer_index 0
foreach port {scan_en {scan_in[0]}} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {[$box xMax] + 1000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_port_buffer_$buffer_index -net_name eco_port_net_$buffer_index
  incr buffer_index
}

# Drive the leaves that carry SRAM clock pins with the largest buffer. Each
# SRAM clock pin was hung on the nearest register leaf after the tree was
# built, and its load slowed that leaf's edge past the clock slew limit.
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set leaf [$driver getInst]
        set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        if {[[$leaf getMaster] getName] ne [$master getName]} {
          $leaf swapMaster $master
          incr upsized
        }
      }
    }
  }
}
puts "eco: $upsized SRAM clock leaf buffers now BUFx24"

# Repair slew, then setup, then hold with the delay cells allowed. These
# wires read within 2 ps of sign-off's corners, and a wider hold margin only
# adds delay cells to paths that already pass.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 30 -skip_buffer_removal -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $delay_cells

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rip up the wires of every net on a new, moved or resized cell, and on the
# cells beside them. A neighbour's pins can lose their access points when a
# cell lands next to them, which stops the router (DRT-1231) on nets that
# were not touched.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
set bin 5000
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}] [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach 1080
set nearby {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
    if {![dict exists $bins $column]} {
      continue
    }
    foreach entry [dict get $bins $column] {
      lassign $entry other ox0 oy0 ox1 oy1
      if {$ox1 >= $x0 && $ox0 <= $x1 && $oy1 >= $y0 && $oy0 <= $y1} {
        dict set nearby [$other getName] $other
      }
    }
  }
}
set touched {}
foreach inst [concat $changed [dict values $nearby]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nearby] beside them, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
eco_report "after, wires estimated from global routing"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
