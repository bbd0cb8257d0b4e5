# Clock branch latencies after the tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(BPU_ROOT)/flow/sdc/func.sdc
estimate_parasitics -placement
puts "clock_branches: [file tail $::env(BPU_TIMING_ODB)]"

# Walk a clock net down through tree buffers and inverters, collecting the sink pins
proc clock_sinks {net} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next != ""} {
        lappend sinks {*}[clock_sinks $next]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# Print late (slow corner) and early (fast corner) arrival spread of a pin group
proc report_group {label pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "%-44s %5d  late %7.1f .. %7.1f  early %7.1f .. %7.1f" $label [llength $pins] \
    [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# Sort the clk sinks into free registers, gates and macros
set free {}
set macros {}
set gates {}
foreach sink [clock_sinks [get_nets clk]] {
  set master [get_property [get_cells -of_objects $sink] ref_name]
  if {[string match ICG* $master]} {
    lappend gates $sink
  } elseif {[string match fake* $master]} {
    lappend macros $sink
  } else {
    lappend free $sink
  }
}
report_group "free registers" $free

# Show where the free registers' late arrivals fall, in 50 ps bins
set bins [dict create]
foreach pin $free {
  set arrival [get_property $pin arrival_max_rise]
  dict incr bins [expr {int($arrival / 50) * 50}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %4d ps and later: %5d" $bin [dict get $bins $bin]]
}
report_group "macro clock pins" $macros
report_group "gate clock inputs" $gates

# Report each gate against its own registers
set gated_all {}
foreach gate_pin $gates {
  set gate [get_cells -of_objects $gate_pin]
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [clock_sinks [get_nets -of_objects $gclk]]
  lappend gated_all {*}$sinks
  set db_gate [sta::sta_to_db_inst $gate]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $sinks]
  set location [$db_gate getLocation]
  puts [format "%s at (%.1f, %.1f), sinks' centroid (%.1f, %.1f)" [get_full_name $gate] \
    [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}] \
    [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
  report_group "  gate input" [list $gate_pin]
  report_group "  gated registers" $sinks
}
report_group "all gated registers" $gated_all

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
