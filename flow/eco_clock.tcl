# Clock ECO on the routed database, ahead of the timing ECO: clock nets whose
# wire is too slow get a buffer beside their far loads or a route on M4 to M7
#
# Two kinds of net are mended.
#
# - A leaf whose register or clock-gate pin sees a slow edge. The
#   specification limits the clock slew to 60 ps at the typical corner
#   (sign-off's clocks check). A leaf whose clock gate stands far from its
#   buffer can pass that limit on its wire alone: the tree builder hung single
#   split clock gates on leaves 90 to 110 um long. Where such a pin is more
#   than far_um from the driver, the pins beyond far_um, in groups, get a
#   buffer at their centre; otherwise the leaf is routed again on M4 to M7,
#   whose resistance per micron is about half that of M2 and M3 (the
#   platform's setRC.tcl), since the global router takes its clock layers
#   only for nets above the leaves.
# - The clock net that makes a port register late. Registers on port paths
#   must see clk within 5% of the period of the mean arrival at all of clk's
#   registers (flow/clock_window.tcl). For each port register beyond the
#   target, the net on its clock path with the longest wire delay gets a
#   buffer beside its far loads. In the first layout of this RTL, that net
#   ran from a level-5 buffer to twelve leaf buffers 55 to 75 um away, with
#   200 ps edges at their inputs.
#
# A new buffer is legalized with every other cell locked, and only the nets
# named here are routed again. The timing ECO (flow/eco_vt.tcl, flow/eco.tcl)
# follows on this database and its extraction, since the new buffers move
# the clock edges of the registers below them.
#
# Four sessions, chosen by BPU_ECO_CLOCK_STEP, since no database is written
# and no detailed route runs in a session that has run the extraction:
#   find     extract the input database and list the nets to mend
#   route    insert the buffers, route those nets again, write 5_2_eco_clock.odb
#   extract  extract that database for the timing ECO (5_2_eco_clock.spef)
#   check    on the timing ECO's result (BPU_ECO_ODB), stop on a slow leaf, a
#            setup or hold miss, or a port register outside the window

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(BPU_ECO_CLOCK_STEP)
set plan_file $::env(RESULTS_DIR)/5_2_eco_clock_plan.txt
set routed_db $::env(RESULTS_DIR)/5_2_eco_clock.odb
if {$step eq "extract"} {
  read_db $routed_db
} else {
  read_db $::env(BPU_ECO_ODB)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/func.sdc
source $::env(BPU_ROOT)/flow/clock_window.tcl

# Slew at the slow corner reads about 8% above the typical corner's on these
# leaves (67.2 against 61.9 ps at one register pin of the 1.1 build), so a
# threshold of 60 ps here leaves about 5 ps at the typical corner.
set threshold 60.0
# Loads further than this from their driver get a buffer; loads within
# group_um of a group's first load join it
set far_um 40.0
set group_um 30.0
# The port window's target, below sign-off's window
set window_target [expr {$::bpu_window_ps - 8.0}]
set buffer_cell BUFx12_ASAP7_75t_SL

proc slow_leaves {threshold} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} { continue }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
# Time the func mode on this database's own extraction, as the final report
# does
proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
}
# Signal nets with two or more pins and no wire
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
  }
  return $names
}
proc pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver {net} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_clock.tcl: net [get_full_name $net] has [llength $driver] drivers"
  }
  return $driver
}
# Groups of the loads of net further than far_um from its driver (all of
# them, or only the register and clock-gate pins slower than threshold), as
# lists of pin names; a load joins a group when it is within group_um of one
# of its loads
proc far_groups {net far_um group_um threshold only_slow} {
  set origin [pin_xy [net_driver $net]]
  set groups {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set xy [pin_xy $pin]
    if {[distance $origin $xy] <= $far_um} { continue }
    if {$only_slow && ([get_property $pin lib_pin_name] ne "CLK"
        || [get_property $pin slew_max] <= $threshold)} { continue }
    set placed 0
    for {set i 0} {$i < [llength $groups] && !$placed} {incr i} {
      lassign [lindex $groups $i] points members
      foreach point $points {
        if {[distance $point $xy] <= $group_um} {
          lset groups $i [list [concat $points [list $xy]] [concat $members [list [get_full_name $pin]]]]
          set placed 1
          break
        }
      }
    }
    if {!$placed} { lappend groups [list [list $xy] [list [get_full_name $pin]]] }
  }
  return [lmap group $groups { lindex $group 1 }]
}
# The net on a register's clock path whose wire delays the edge most
proc slowest_wire {pin} {
  set worst ""
  set worst_delay -1.0
  set load $pin
  while {1} {
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set delay [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst $net
    }
    # Up through the driver: a buffer's or inverter's input, or a clock
    # gate's clock pin
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] > 1} {
      set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $input] != 1} { break }
    set load $input
  }
  return [list $worst $worst_delay]
}
proc report_slews {label threshold} {
  set slow [slow_leaves $threshold]
  puts [format "eco_clock: %s, worst clock pin slew %.1f ps at the slow corner; %d leaf nets over %.0f ps" \
    $label [worst_clock_slew] [dict size $slow] $threshold]
  dict for {name slew} $slow {
    puts [format "eco_clock:   %s %.1f ps" $name $slew]
  }
  return $slow
}

switch -- $step {
  find {
    extract_and_read $::env(RESULTS_DIR)/5_2_eco_clock_before.spef
    set plan {}
    # Slow leaves
    dict for {name slew} [report_slews "before" $threshold] {
      set net [get_nets $name]
      set groups [far_groups $net $far_um $group_um $threshold 1]
      set driver [net_driver $net]
      set cell [get_cells -of_objects $driver]
      if {[llength $groups] > 0} {
        foreach group $groups {
          lappend plan [list buffer [get_full_name $cell] [get_property $driver lib_pin_name] $name $group]
          puts [format "eco_clock: %s (%.1f ps): a buffer for %d far loads: %s" $name $slew [llength $group] [lrange $group 0 3]]
        }
      } else {
        lappend plan [list route [get_full_name $cell] [get_property $driver lib_pin_name] $name {}]
        puts [format "eco_clock: %s (%.1f ps): routed again on M4 to M7" $name $slew]
      }
    }
    # Port registers beyond the target
    set port_names [bpu_port_registers]
    puts [bpu_window_line "eco_clock" $port_names]
    lassign [bpu_port_window $port_names] rows means
    set nets {}
    foreach row $rows {
      lassign $row name deviation corner
      if {abs($deviation) <= $window_target} { break }
      if {$deviation < 0} {
        puts [format "eco_clock: %s is %.1f ps early, which no buffer mends" $name $deviation]
        continue
      }
      lassign [slowest_wire [get_pins $name]] net delay
      if {$net eq ""} { continue }
      set net_name [get_full_name $net]
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [list $name $deviation $delay]
      }
    }
    dict for {net_name why} $nets {
      lassign $why name deviation delay
      set net [get_nets $net_name]
      set driver [net_driver $net]
      set cell [get_cells -of_objects $driver]
      set groups [far_groups $net $far_um $group_um $threshold 0]
      puts [format "eco_clock: %s is %+.1f ps from the mean; %s on its clock path has %.1f ps of wire" \
        $name $deviation $net_name $delay]
      if {[llength $groups] == 0} {
        puts "eco_clock:   no load of $net_name is further than $far_um um from its driver"
        continue
      }
      foreach group $groups {
        lappend plan [list buffer [get_full_name $cell] [get_property $driver lib_pin_name] $net_name $group]
        puts "eco_clock:   a buffer for [llength $group] far loads: [lrange $group 0 3]"
      }
    }
    set out [open $plan_file w]
    foreach line $plan { puts $out $line }
    close $out
    puts "eco_clock: [llength $plan] changes planned"
  }
  route {
    set plan {}
    set in [open $plan_file r]
    while {[gets $in line] >= 0} { lappend plan $line }
    close $in
    if {[llength $plan] == 0} {
      puts "eco_clock: nothing to mend"
      write_db $routed_db
      exit
    }
    set unwired_before [llength [unwired_nets $block]]
    remove_fillers

    # The buffers, at the centre of their loads, then legalized with every
    # other cell locked
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set route_nets {}
    set new_insts {}
    set count 0
    foreach line $plan {
      lassign $line kind instance pin name loads
      set inst [sta::sta_to_db_inst [get_cells $instance]]
      set dbnet [[$inst findITerm $pin] getNet]
      if {$dbnet eq "NULL" || [$dbnet getSigType] ne "CLOCK"} {
        error "eco_clock.tcl: $name is not a clock net in the database"
      }
      dict set route_nets [$dbnet getName] $dbnet
      if {$kind ne "buffer"} { continue }
      set pins [get_pins $loads]
      set xs 0.0
      set ys 0.0
      foreach p $pins {
        lassign [pin_xy $p] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $pins]}]
      set y [expr {$ys / [llength $pins]}]
      # insert_buffer may add a number to the names that it is given, so the
      # new buffer is found as the driver of its first load
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name "eco_clkbuf_$count" -net_name "eco_clknet_$count"
      set new_cell [get_cells -of_objects [net_driver [get_nets -of_objects [lindex $pins 0]]]]
      set new_inst [sta::sta_to_db_inst $new_cell]
      if {[dict exists $before [$new_inst getName]]} {
        error "eco_clock.tcl: insert_buffer added no buffer for $name"
      }
      set new_net [[$new_inst findITerm Y] getNet]
      $new_net setSigType CLOCK
      dict set route_nets [$new_net getName] $new_net
      lappend new_insts $new_inst
      incr count
      set buffer_name [$new_inst getName]
      puts [format "eco_clock: %s at (%.1f, %.1f) drives %d loads of %s" $buffer_name $x $y [llength $pins] $name]
    }
    if {$count > 0} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
      check_placement -verbose
      foreach inst $new_insts {
        lassign [$inst getLocation] x y
        puts "eco_clock: [$inst getName] legalized at ($x, $y) dbu"
      }
    }

    # New global routes for these nets only, on M4 to M7; the router keeps
    # every other net's routes. Then the detailed route on the flow's layers,
    # with the fill cells out (as flow/eco.tcl routes) and the clock tree's
    # non-default rules (double spacing) set aside. Read back from the
    # database, those rules apply up to the pins of the 398 nets that carry
    # them, where the first route narrowed them, and the router's first pass
    # then read 1,421 violations (1,382 of them M1 and M2 spacing, against
    # 1,395 pins on those nets) whether the fill was in or out. The wires of
    # those nets stand as drawn, and the rules go back on before the write.
    set ndr_nets {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
      }
    }
    puts "eco_clock: non-default rules of [expr {[llength $ndr_nets] / 2}] nets set aside for the route"
    set names {}
    dict for {name dbnet} $route_nets {
      set wire [$dbnet getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend names $name
    }
    set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
    set_nets_to_route $names
    global_route -verbose
    dict for {name dbnet} $route_nets {
      set layers {}
      foreach guide [$dbnet getGuides] {
        dict incr layers [[$guide getLayer] getName]
      }
      puts "eco_clock: global route of $name: $layers"
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations != 0} {
      error "eco_clock.tcl: the detailed route left $violations violations"
    }
    set unwired_after [unwired_nets $block]
    if {[llength $unwired_after] != $unwired_before} {
      error "eco_clock.tcl: $unwired_before unwired signal nets before the changes and\
        [llength $unwired_after] after: [lrange $unwired_after 0 9]"
    }
    foreach {net rule} $ndr_nets {
      $net setNonDefaultRule $rule
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco_clock: $count buffers added, [llength $names] clock nets routed again, no violation,\
      $unwired_before unwired signal nets as before"
    write_db $routed_db
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_eco_clock.sdc
  }
  extract {
    # A leaf still over the threshold, a setup or hold miss and the window
    # are left to the timing ECO (flow/eco_vt.tcl swaps the driver of such a
    # leaf), and the check session judges them all
    extract_and_read $::env(RESULTS_DIR)/5_2_eco_clock.spef
    report_slews "after the clock ECO" $threshold
    puts [bpu_window_line "eco_clock" [bpu_port_registers]]
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
  }
  check {
    extract_and_read $::env(RESULTS_DIR)/eco_check.spef
    set still [report_slews "after the timing ECO" $threshold]
    set port_names [bpu_port_registers]
    puts [bpu_window_line "eco_clock" $port_names]
    lassign [bpu_port_window $port_names] rows means
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    set errors {}
    if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
      lappend errors "a setup or hold miss"
    }
    if {[dict size $still] > 0} {
      lappend errors "leaf nets over $threshold ps: [dict keys $still]"
    }
    if {abs([lindex $rows 0 1]) > $::bpu_window_ps - 3.0} {
      lappend errors [format "port register %s at %+.1f ps from the mean, beyond %.1f ps" \
        [lindex $rows 0 0] [lindex $rows 0 1] [expr {$::bpu_window_ps - 3.0}]]
    }
    if {[llength $errors] > 0} {
      error "eco_clock.tcl: [join $errors {; }]"
    }
    close [open $::env(RESULTS_DIR)/eco_checked w]
  }
  default {
    error "eco_clock.tcl: BPU_ECO_CLOCK_STEP must be find, route, extract or check, not '$step'"
  }
}
