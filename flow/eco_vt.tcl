# Timing ECO on the routed database, first step: threshold-voltage swaps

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
  report_worst_slack -max -digits 2
  report_tns -max -digits 1
  report_worst_slack -min -digits 2
  report_tns -min -digits 1
  report_check_types -max_slew -violators
}
eco_report "before"

# Count what sign-off would still find: setup and hold in the func mode, and
# slew and capacitance with scan_en free as well as held at 0
proc eco_misses {} {
  set misses 0
  if {[sta::worst_slack -max] < 0} { incr misses }
  if {[sta::worst_slack -min] < 0} { incr misses }
  foreach enable {held free} {
    if {$enable eq "free"} {
      unset_case_analysis [get_ports scan_en]
    }
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    if {$enable eq "free"} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  return $misses
}

# First, threshold-voltage swaps only. The R, L and SL flavours of a cell
# differ only in their implant layers (the kit's LEFs and GDS), so a swap keeps
# every pin and wire where it is: no legalization and no routing. Where that
# clears every miss, the swaps are applied to a fresh copy of the routed
# database (below), since in this session the incremental global router drops
# the detailed wires of every net on a swapped cell.
# The global router follows every cell change from here on (a swap without
# it stops the session in the router's callback)
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Registers on port paths must see clk within 5% of the period of the mean
# arrival at every register of clk (flow/clock_window.tcl). Late ones are
# brought in by swapping the clock buffers that drive them to SLVT, leaf
# first, then the buffer above where every port register below it is late
# too. A clock net whose wire makes them late is mended before this step
# (flow/eco_clock.tcl), so this is for the last few picoseconds.
source $::env(BPU_ROOT)/flow/clock_window.tcl
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} { return "" }
  return [get_cells -of_objects $driver]
}
set port_names [bpu_port_registers]
set target [expr {$::bpu_window_ps - 8.0}]
puts [bpu_window_line "eco" $port_names]
lassign [bpu_port_window $port_names] rows means
set swapped {}
for {set pass 0} {$pass < 10 && abs([lindex $rows 0 1]) > $target} {incr pass} {
  lassign [lindex $rows 0] name deviation corner
  if {$deviation < 0} {
    puts "eco: $name is early, which a faster clock buffer cannot mend"
    break
  }
  # The latest register's clock buffers, from its leaf up
  set pin [get_pins $name]
  set cell [clock_driver $pin]
  set done 0
  while {$cell ne "" && !$done} {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|CKINV|INV)\S*_ASAP7_75t_(L|R)$} $master]} { break }
    set fast [regsub {_(L|R)$} $master _SL]
    puts "eco: [get_full_name $cell] $master to $fast, for $name"
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
    lappend swapped [get_full_name $cell]
    set done 1
  }
  if {!$done} {
    # The leaf is fast already: take the buffer that drives it
    set leaf [clock_driver $pin]
    set input [get_pins -quiet -of_objects $leaf -filter "direction == input"]
    set parent [clock_driver $input]
    if {$parent eq ""} { break }
    set master [get_property $parent ref_name]
    if {![regexp {^(BUF|CKINV|INV)\S*_ASAP7_75t_(L|R)$} $master]} { break }
    set fast [regsub {_(L|R)$} $master _SL]
    puts "eco: [get_full_name $parent] $master to $fast, above [get_full_name $leaf]"
    replace_cell $parent [lindex [get_lib_cells */$fast] 0]
    lappend swapped [get_full_name $parent]
  }
  puts [bpu_window_line "eco" $port_names]
  lassign [bpu_port_window $port_names] rows means
}
puts "eco: [llength $swapped] clock buffers swapped for the port window"
if {[llength $swapped] > 0} {
  eco_report "after the clock buffer swaps"
}

# A clock leaf whose register or clock-gate pins still see more than 60 ps
# at the slow corner after the clock ECO (flow/eco_clock.tcl) gets an SLVT
# driver: its wire stands, and the stronger edge at the driver takes a few
# picoseconds off its far pins
set leaf_threshold 60.0
set leaf_swaps 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $leaf_threshold} { continue }
  set cell [clock_driver $pin]
  if {$cell eq ""} { continue }
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|CKINV|INV)\S*_ASAP7_75t_(L|R)$} $master]} { continue }
  set fast [regsub {_(L|R)$} $master _SL]
  replace_cell $cell [lindex [get_lib_cells */$fast] 0]
  puts [format "eco: %s %s to %s, for %s at %.1f ps" [get_full_name $cell] $master $fast [get_full_name $pin] $slew]
  incr leaf_swaps
}
puts "eco: $leaf_swaps clock leaf drivers swapped"

# Then setup and hold, by threshold-voltage swaps along the paths that miss
# them: faster flavours (R to L, L to SL) for setup, slower ones (SL to L,
# L to R) for hold, on the launching register first and then on each cell of
# the data path, never on the capturing register, and only between flavours
# of one cell (the resizer's own swap move also trades a delay cell for a
# buffer, which a routed database cannot take without new wires). A swap
# stays only where its endpoint gains, the total miss of the other kind does
# not grow and the other kind's worst slack stays at or above the lower of 0
# and its value before. Setup comes first, with the clock buffers swapped
# before it, since they move the capture edges.
proc other_flavour {master kind} {
  if {$kind eq "max"} {
    if {[regexp {_ASAP7_75t_R$} $master]} { return [regsub {_R$} $master _L] }
    if {[regexp {_ASAP7_75t_L$} $master]} { return [regsub {_L$} $master _SL] }
  } else {
    if {[regexp {_ASAP7_75t_SL$} $master]} { return [regsub {_SL$} $master _L] }
    if {[regexp {_ASAP7_75t_L$} $master]} { return [regsub {_L$} $master _R] }
  }
  return ""
}
proc path_cells {path} {
  set endpoint [get_property $path endpoint]
  set last [expr {[$endpoint is_top_level_port] ? "" : [get_full_name [$endpoint instance]]}]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} { continue }
    set name [get_full_name [$pin instance]]
    if {$name eq $last || [lsearch -exact $cells $name] >= 0} { continue }
    lappend cells $name
  }
  return $cells
}
proc vt_repair {kind margin} {
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  set swaps 0
  if {[sta::worst_slack -$kind] >= $margin} { return 0 }
  set floor [expr {min(0.0, [sta::worst_slack -$other])}]
  puts [format "eco: %s %.2f ps before its swaps, the other check's floor %.2f ps" $label \
    [sta::worst_slack -$kind] $floor]
  for {set pass 0} {$pass < 10 && [sta::worst_slack -$kind] < $margin} {incr pass} {
    set gained 0
    # Read every path before the first swap, which leaves the path objects
    # stale
    set work {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      lappend work [get_property $path endpoint] [path_cells $path]
    }
    foreach {endpoint names} $work {
      foreach name $names {
        set endpoint_slack [get_property $endpoint slack_$kind]
        if {$endpoint_slack >= $margin} { break }
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set swap [other_flavour $master $kind]
        if {$swap eq "" || [llength [get_lib_cells -quiet */$swap]] == 0} { continue }
        set tns [sta::total_negative_slack -$other]
        replace_cell $cell [lindex [get_lib_cells */$swap] 0]
        if {[get_property $endpoint slack_$kind] > $endpoint_slack
            && [sta::total_negative_slack -$other] >= $tns
            && [sta::worst_slack -$other] >= $floor} {
          puts [format "eco: %s %s to %s, %s at %s %.2f to %.2f ps" $name $master $swap $label \
            [get_full_name $endpoint] $endpoint_slack [get_property $endpoint slack_$kind]]
          incr swaps
          set gained 1
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    if {!$gained} { break }
  }
  puts [format "eco: %d cells swapped for %s; setup %.2f ps, hold %.2f ps" $swaps $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  return $swaps
}
# Setup at 15 ps: sign-off's sessions, one corner each, choose other
# reference registers for the port budgets than this session with two
# corners, and read input paths up to 8 ps worse (-2.2 ps at the slow corner
# against +5.9 ps here, on the first layout of this RTL), while those paths
# keep about 100 ps of hold at the fast corner
vt_repair max 15.0
vt_repair min 1.0
eco_report "after threshold-voltage swaps"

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

if {[eco_misses] == 0} {
  # The swaps made in this session, by instance
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
      lappend swaps $name $master
    }
  }
  puts "eco: [expr {[llength $swaps] / 2}] cells swapped in all"
  puts "eco: [llength [unwired_nets $block]] unwired signal nets in this session's database"

  # Apply them to the routed database as read from disk, whose wires no
  # router has touched, and make sure that no net lost its wire
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(BPU_ECO_ODB)
  set routed_block [[$routed getChip] getBlock]
  set unwired_before [unwired_nets $routed_block]
  foreach {name master} $swaps {
    set inst [$routed_block findInst $name]
    set lib_master [$routed findMaster $master]
    if {$inst eq "NULL" || $lib_master eq "NULL"} {
      error "eco_vt.tcl: cannot swap $name to $master in the routed database"
    }
    set old [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL)$} $old ""] ne [regsub {_(R|L|SL)$} $master ""]} {
      error "eco_vt.tcl: $name from $old to $master is not a threshold-voltage swap"
    }
    if {![$inst swapMaster $lib_master]} {
      error "eco_vt.tcl: swapMaster of $name to $master failed"
    }
    puts "eco: $name $old to $master"
  }
  set unwired_after [unwired_nets $routed_block]
  if {[llength $unwired_after] != [llength $unwired_before]} {
    error "eco_vt.tcl: [llength $unwired_before] unwired signal nets before the swaps and\
      [llength $unwired_after] after: [lrange $unwired_after 0 9]"
  }
  puts "eco: no miss left without routing; the routed wires stand\
    ([llength $unwired_after] unwired signal nets, as before the swaps)"
  odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Misses remain: flow/eco.tcl repairs them with new and resized cells, in a
# session of its own on this database (in this one, the router's record of the
# swapped nets leaves some without a tree: RSZ-0074)
puts "eco: [eco_misses] misses left after the swaps; the placement ECO follows"
write_db $::env(RESULTS_DIR)/5_3_eco_vt.odb

