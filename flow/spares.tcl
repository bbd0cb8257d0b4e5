# Spare cells
#
# Runs after global placement and before the scan chains are stitched, so
# that each cluster stands among the cells of its unit and its scan flop
# joins a chain. Every cluster is one strip of cells in one row, on the
# placement sites, in the row's orientation, and FIRM, so that detailed
# placement and every later step leave it where it is. Gate inputs and the
# flop's D are tied low through tie cells; gate outputs stay open. The flop
# is clocked from its unit's clock net, so that the tree builder gives it a
# leaf, and its scan enable is scan_en. Plan: flow/spares.plan.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set plan_cells {}
set plan_units {}
set tie_cell ""
set tie_fanout 0
set plan [open $::env(BPU_ROOT)/flow/spares.plan]
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line kind name count
  switch -- $kind {
    cell { lappend plan_cells $name $count }
    tie { set tie_cell $name; set tie_fanout $count }
    unit { lappend plan_units $name $count }
    default { error "spares.tcl: unparsed plan line '$line'" }
  }
}
close $plan
if {$tie_cell eq "" || [llength $plan_cells] == 0 || [llength $plan_units] == 0} {
  error "spares.tcl: the plan names no tie cell, cell or unit"
}

# The design's first flavour, taken from its flops
set flavour ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} break
}
if {$flavour eq ""} {
  error "spares.tcl: no SDFHx1 flop to take the flavour from"
}
proc spare_master {db cell flavour} {
  set master [$db findMaster "${cell}_ASAP7_75t_$flavour"]
  if {$master eq "NULL"} {
    error "spares.tcl: no master ${cell}_ASAP7_75t_$flavour"
  }
  return $master
}

# Scan enable of the flops
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "spares.tcl: no scan_en net"
}

# One cluster's strip: the cells in order, with a tie cell ahead of each
# group of inputs that it drives
set strip {}
set free 0
foreach {cell count} $plan_cells {
  set master [spare_master $db $cell $flavour]
  for {set i 0} {$i < $count} {incr i} {
    # A flop ties only D: its clock, scan input and scan enable are wired
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$cell eq "SDFHx1" && $pin ne "D"} continue
      lappend pins $pin
    }
    if {[llength $pins] > $free} {
      lappend strip [list tie $tie_cell {}]
      set free $tie_fanout
    }
    lappend strip [list gate $cell $pins]
    incr free [expr {-[llength $pins]}]
  }
}
set tie_master [spare_master $db $tie_cell $flavour]
set strip_width 0
foreach item $strip {
  lassign $item kind cell
  incr strip_width [[spare_master $db $cell $flavour] getWidth]
}

# Fixed cells per row: taps, macros and their halos, hard blockages, and
# the clusters already placed
# The flow sources this file inside a procedure, so the procedures below
# share the rows and obstacles as globals
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
  lappend ::spare_obstacles [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round(1.0 * $dbu) : 0}]
  add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc strip_free {x0 y0 x1 y1} {
  foreach obstacle $::spare_obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}

# Nearest free strip to a point: rows by distance, then sites outward
proc find_strip {target_x target_y width} {
  set best {}
  set best_cost inf
  foreach entry [lsort -real -index 1 [lmap row $::spare_rows {
      list $row [expr {abs(([lindex $row 2] + [lindex $row 4]) / 2.0 - $target_y)}]
    }]] {
    lassign $entry row dy
    if {$dy >= $best_cost} break
    lassign $row db_row rx0 ry0 rx1 ry1
    set site_width [$db_row getSpacing]
    set start [expr {$rx0 + $site_width * round(($target_x - $width / 2.0 - $rx0) / double($site_width))}]
    for {set step 0} {$step < 2000} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $rx0 || $x1 > $rx1} continue
        if {[strip_free $x0 $ry0 $x1 $ry1]} {
          set cost [expr {$dy + abs($x0 + $width / 2.0 - $target_x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $db_row $x0 $ry0]
          }
          set found 1
        }
      }
      if {$found || $dy + $step * $site_width >= $best_cost} break
    }
  }
  return $best
}

# Cluster places: the medians of equal shares of each unit's cells in x order
set clusters {}
foreach {unit count} $plan_units {
  set places {}
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {![string match "$unit/*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend places [$inst getLocation]

    # Free-running rising-edge flops, counted by clock net
    if {[string match SDFH* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gated 1
        }
      }
      if {!$gated} {
        dict incr clock_nets [$net getName]
      }
    }
  }
  if {[dict size $clock_nets] == 0} {
    error "spares.tcl: unit $unit has no free-running rising-edge flop to take a clock from"
  }
  set clock_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $clock_nets] 0]
  set total [llength $places]
  if {$total < $count * 10} {
    error "spares.tcl: unit $unit has $total placed cells, too few for $count clusters"
  }
  set places [lsort -integer -index 0 $places]
  for {set k 0} {$k < $count} {incr k} {
    set share [lrange $places [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set xs [lsort -integer [lmap place $share {lindex $place 0}]]
    set ys [lsort -integer [lmap place $share {lindex $place 1}]]
    set middle [expr {[llength $share] / 2}]
    lappend clusters [list [regsub {^u_} $unit ""] $k [lindex $xs $middle] [lindex $ys $middle] $clock_net]
  }
}

# Build and place each cluster
set cell_count 0
foreach cluster $clusters {
  lassign $cluster unit k target_x target_y clock_name
  set clock_net [$block findNet $clock_name]
  set prefix "spare_${unit}_$k"
  set slot [find_strip $target_x $target_y $strip_width]
  if {[llength $slot] == 0} {
    error "spares.tcl: no free strip for $prefix near ($target_x, $target_y)"
  }
  lassign $slot row x y
  set orient [$row getOrient]
  set tie_net "NULL"
  set tie_index 0
  set cell_index {}
  foreach item $strip {
    lassign $item kind cell pins
    set master [spare_master $db $cell $flavour]
    if {$kind eq "tie"} {
      set name "${prefix}_tielo_$tie_index"
      set tie_net [odb::dbNet_create $block "${prefix}_tie_$tie_index"]
      incr tie_index
    } else {
      set index [expr {[dict exists $cell_index $cell] ? [dict get $cell_index $cell] : 0}]
      dict set cell_index $cell [expr {$index + 1}]
      set name "${prefix}_[string tolower $cell]_$index"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$kind eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach pin $pins {
        [$inst findITerm $pin] connect $tie_net
      }
      if {$cell eq "SDFHx1"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    incr cell_count
  }
  set box [[$block findInst "${prefix}_tielo_0"] getBBox]
  add_obstacle [expr {[$box xMin] - 54}] $y [expr {$x + 54}] [expr {$y + [$box getDY]}]
  puts [format "spares.tcl: %-20s at (%.3f, %.3f) %s, %.1f um from its target, flop on %s" $prefix \
    [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}] $orient \
    [expr {(abs([$box xMin] + $strip_width / 2.0 - $target_x) + abs($y - $target_y)) / $dbu}] $clock_name]
}
global_connect
puts "spares.tcl: [llength $clusters] clusters, $cell_count cells, strip [expr {$strip_width / double($dbu)}] um"
