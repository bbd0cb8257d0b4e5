# Timing ECO on the routed database: hold in the scan shift mode, by delay
# cells in front of the scan inputs that miss it
#
# The shift mode's hold is not repaired by the threshold-voltage step, which
# times the func mode. On the first layout of this RTL, four chains start at
# TAP flops, which the tck tree clocks about 44 ps after the reference
# register of the shift mode's port budgets at the fast corner, and sign-off
# read -14.4 to -16.1 ps of hold from scan_in[0], [2], [3] and [4] at their SI
# pins. Swapping the three buffers of each such path from SLVT to RVT gained
# about 8 ps in a trial, which is not enough, so each scan input that misses
# hold gets a delay cell before its pin instead, from the smallest up until
# the estimate clears the margin.
#
# Two sessions, chosen by BPU_ECO_HOLD_STEP, since no database is written and
# no detailed route runs in a session that has run the extraction:
#   route  time the shift mode on BPU_ECO_ODB with BPU_ECO_SPEF, insert the
#          cells, legalize them with every other cell locked, route their nets
#          and write the database back to 6_1_fill.odb
#   check  extract that database and stop on a setup or hold miss in the
#          shift mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(BPU_ECO_HOLD_STEP)
read_db $::env(BPU_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/shift.sdc

# The margin covers sign-off's choice of another reference register in its
# sessions of one corner each (up to 8 ps seen on the func mode's inputs)
set margin 10.0
# Delay cells, the smallest first
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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

switch -- $step {
  route {
    foreach corner {WC BC} {
      read_spef -corner $corner $::env(BPU_ECO_SPEF)
    }
    report_worst_slack -min -digits 2
    # Endpoints that miss hold, read before any change; each gets a delay
    # cell that takes it to the margin. Only scan inputs are mended here, so
    # that no functional path is slowed.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SI"} {
        error "eco_hold.tcl: [get_full_name $pin], not a scan input, misses hold in the shift mode"
      }
      lappend endpoints [get_full_name $pin] [get_property $path slack]
    }
    puts "eco_hold: [expr {[llength $endpoints] / 2}] scan inputs miss hold in the shift mode"
    set unwired_before [llength [unwired_nets $block]]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set route_nets {}
    set new_insts {}
    set count 0
    foreach {name slack} $endpoints {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set old_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set placed ""
      foreach cell $delay_cells {
        if {$placed eq ""} {
          insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name "eco_holdbuf_$count" -net_name "eco_holdnet_$count"
          set placed [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        } else {
          replace_cell $placed [lindex [get_lib_cells */$cell] 0]
        }
        set now [get_property $pin slack_min]
        puts [format "eco_hold: %s %.2f ps, with %s %.2f ps (new wires not annotated)" $name $slack $cell $now]
        if {$now >= $margin} { break }
      }
      set new_inst [sta::sta_to_db_inst $placed]
      if {[dict exists $before [$new_inst getName]]} {
        error "eco_hold.tcl: insert_buffer added no cell for $name"
      }
      lappend new_insts $new_inst
      dict set route_nets [$old_net getName] $old_net
      set new_net [[$new_inst findITerm Y] getNet]
      dict set route_nets [$new_net getName] $new_net
      incr count
    }
    if {$count == 0} {
      puts "eco_hold: nothing to mend"
      exit
    }
    report_worst_slack -min -digits 2
    report_worst_slack -max -digits 2

    remove_fillers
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
      puts "eco_hold: [$inst getName] ([[$inst getMaster] getName]) legalized at ($x, $y) dbu"
    }

    # The route of flow/eco_clock.tcl: these nets only, with the fill out and
    # the clock tree's non-default rules set aside around the detailed route
    set ndr_nets {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
      }
    }
    set names {}
    dict for {name dbnet} $route_nets {
      set wire [$dbnet getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend names $name
    }
    set_nets_to_route $names
    global_route -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations != 0} {
      error "eco_hold.tcl: the detailed route left $violations violations"
    }
    set unwired_after [unwired_nets $block]
    if {[llength $unwired_after] != $unwired_before} {
      error "eco_hold.tcl: $unwired_before unwired signal nets before the changes and\
        [llength $unwired_after] after: [lrange $unwired_after 0 9]"
    }
    foreach {net rule} $ndr_nets {
      $net setNonDefaultRule $rule
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco_hold: $count delay cells added, [llength $names] nets routed again, no violation,\
      $unwired_before unwired signal nets as before"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  check {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_hold_check.spef
    foreach corner {WC BC} {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_hold_check.spef
    }
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
      error [format "eco_hold.tcl: the shift mode misses setup or hold (%.2f, %.2f ps)" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    puts "eco_hold: shift mode passes"
  }
  default {
    error "eco_hold.tcl: BPU_ECO_HOLD_STEP must be route or check, not '$step'"
  }
}
