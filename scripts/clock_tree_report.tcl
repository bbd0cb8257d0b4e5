# Clock tree latency and skew of one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load one corner only, so that every arrival comes from that corner's cells
if {[llength $::env(CORNERS)] != 1} {
  error "clock_tree_report: CORNERS must name one corner, not '$::env(CORNERS)'"
}
foreach variable {BPU_CLOCK_ODB BPU_CLOCK_SPEF} {
  if {![file isfile $::env($variable)]} {
    error "clock_tree_report: $variable names no file ($::env($variable))"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BPU_CLOCK_ODB)
read_spef $::env(BPU_CLOCK_SPEF)
report_parasitic_annotation

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_DIR)/func.sdc

# Late arrivals at the slow corner and early ones at the fast corner. Both
# carry the constraints' on-chip variation derate. The corner variable is
# set here because read_liberty.tcl unsets its own of that name.
set corner $::env(CORNERS)
set arrival [dict get {WC max BC min} $corner]
puts "clock_tree_report: corner $corner, $arrival arrivals at the sink clock pins"

# The clock muxes pass the functional clock on B1. The A1 input carries clk
# for scan test and is disabled in the func constraints, so the clk tree
# stops there.
set clock_muxes {u_clock_reset/u_cfg_clk_mux/u_mux u_clock_reset/u_tck_mux/u_mux}

# Walk a clock net down to its sinks, noting the buffers of each tree above
# them. Returns the trees found below the net.
proc walk {net root level gate} {
  global clock_muxes sinks buffers loads root_buffers gate_inputs arrival
  set found {}
  set dummies {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set pin [get_property $load lib_pin_name]
    if {$name in $clock_muxes} {
      if {$pin eq "B1"} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend found {*}[walk [get_nets -of_objects $output] $root $level $gate]
      }
      continue
    }

    # Follow the buffers, and note the dummy loads whose output is open
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set root_buffers $root $name $master
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq "" || $next eq "NULL"} {
        lappend dummies $name $master
        continue
      }
      set below [walk $next $root [expr {$level + 1}] $gate]
      foreach tree $below {
        dict set buffers $tree $name $master
      }
      lappend found {*}$below
      continue
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
      dict set gate_inputs $name [get_property $load arrival_${arrival}_rise]
      set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      lappend found {*}[walk [get_nets -of_objects $output] $root $level $name]
      continue
    }

    # Sort the sink into its tree
    if {$root ne "clk"} {
      set tree $root
    } elseif {[string match fake* $master]} {
      set tree sram
    } elseif {$gate ne ""} {
      set tree clk_gated
    } else {
      set tree clk_ungated
    }
    dict lappend sinks $tree [list [get_property $load arrival_${arrival}_rise] $level $gate $master]
    lappend found $tree
  }
  set found [lsort -unique $found]
  foreach tree $found {
    foreach {name master} $dummies {
      dict set loads $tree $name $master
    }
  }
  return $found
}

set sinks {}
set buffers {}
set loads {}
set root_buffers {}
set gate_inputs {}
set block [ord::get_db_block]
foreach root {clk cfg_clk tck} {
  walk [get_nets [[[$block findBTerm $root] getNet] getName]] $root 0 ""
}

# Summarize each tree
proc summary {entries} {
  set latencies [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set levels [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set total 0.0
  foreach latency $latencies {
    set total [expr {$total + $latency}]
  }
  set count [llength $latencies]
  return [dict create sinks $count min [lindex $latencies 0] \
    mean [expr {$total / $count}] max [lindex $latencies end] \
    spread [expr {[lindex $latencies end] - [lindex $latencies 0]}] \
    levels_min [lindex $levels 0] levels_max [lindex $levels end]]
}

proc kinds {cells} {
  set counts {}
  dict for {name master} $cells {
    dict incr counts $master
  }
  return $counts
}

proc cells_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

set labels {
  clk_ungated "clk ungated registers"
  clk_gated "clk gated registers"
  sram "SRAM clock pins"
  cfg_clk "cfg_clk"
  tck "tck"
}
set empty {}
set rows {}
dict for {tree label} $labels {
  if {![dict exists $sinks $tree]} {
    lappend empty $label
    continue
  }
  set row [summary [dict get $sinks $tree]]
  dict set row buffers [dict size [cells_of $buffers $tree]]
  dict set row buffer_kinds [kinds [cells_of $buffers $tree]]
  dict set row dummy_loads [dict size [cells_of $loads $tree]]
  dict set row dummy_load_kinds [kinds [cells_of $loads $tree]]
  dict set rows $tree $row
}

# Group the gated registers by their clock gate
set gates {}
foreach entry [cells_of $sinks clk_gated] {
  dict lappend gates [lindex $entry 2] $entry
}
set gate_rows {}
foreach gate [lsort -dictionary [dict keys $gates]] {
  set row [summary [dict get $gates $gate]]
  dict set row input [dict get $gate_inputs $gate]
  dict set gate_rows $gate $row
}

# Print the tables
proc kind_list {counts} {
  return [join [lmap {master count} $counts {format "%d %s" $count [regsub {_ASAP7_75t_} $master _]}] ", "]
}
puts ""
puts [format "%-22s %6s %8s %8s %8s %7s %7s  %s" tree sinks "min ps" "mean ps" "max ps" spread levels \
  "clock buffers (dummy loads)"]
dict for {tree row} $rows {
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %7.1f %3d-%-3d  %d: %s (%d)" [dict get $labels $tree] \
    [dict get $row sinks] [dict get $row min] [dict get $row mean] [dict get $row max] \
    [dict get $row spread] [dict get $row levels_min] [dict get $row levels_max] \
    [dict get $row buffers] [kind_list [dict get $row buffer_kinds]] [dict get $row dummy_loads]]
}
puts ""
puts [format "%-40s %6s %8s %8s %8s %7s %7s" "clock gate" sinks "CLK ps" "min ps" "mean ps" "max ps" spread]
dict for {gate row} $gate_rows {
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %7.1f %7.1f" $gate [dict get $row sinks] [dict get $row input] \
    [dict get $row min] [dict get $row mean] [dict get $row max] [dict get $row spread]]
}
puts ""
foreach root {clk cfg_clk tck} {
  set cells [cells_of $root_buffers $root]
  puts "clock_tree_report: $root tree holds [dict size $cells] buffers and dummy loads ([kind_list [kinds $cells]])"
}

# Stop before saving where a tree has no sinks
if {[llength $empty]} {
  error "clock_tree_report: no sinks on [join $empty {, }]"
}

# Save the tables
proc json {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
proc json_object {row indent} {
  set fields {}
  dict for {key value} $row {
    if {[string match *kinds $key]} {
      set value "\{[join [lmap {master count} $value {format "%s: %d" [json $master] $count}] {, }]\}"
    } else {
      set value [json $value]
    }
    lappend fields "$indent[json $key]: $value"
  }
  return [join $fields ",\n"]
}
set trees {}
dict for {tree row} $rows {
  lappend trees "    [json $tree]: \{\n[json_object $row {      }]\n    \}"
}
set gate_list {}
dict for {gate row} $gate_rows {
  lappend gate_list "    [json $gate]: \{\n[json_object $row {      }]\n    \}"
}
set path $::env(BPU_CLOCK_JSON)
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "\{"
puts $channel "  \"corner\": [json $corner],\n  \"arrival\": [json $arrival],\n  \"unit\": \"ps\","
puts $channel "  \"odb\": [json $::env(BPU_CLOCK_ODB)],\n  \"spef\": [json $::env(BPU_CLOCK_SPEF)],"
puts $channel "  \"trees\": \{\n[join $trees ",\n"]\n  \},"
puts $channel "  \"clock_gates\": \{\n[join $gate_list ",\n"]\n  \}"
puts $channel "\}"
close $channel
puts "clock_tree_report: wrote $path"
