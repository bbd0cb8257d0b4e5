# Pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set middle [expr {($core_west + $core_east) / 2.0}]

# Return the port names that match a list of patterns, in bus-bit order
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        set index -1
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list [regsub {\[\d+\]$} $name ""] $index $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Place pins at even spacing between two points of the north or south edge
proc spread_horizontal {names edge from to} {
  set pitch [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set x $from
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track $edge] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Fetch streams on the north edge, each over its own half, clock at mid-length
set stream_span 90.0
set quarter [expr {($core_east - $core_west) / 4.0}]
set stream0 [ports_in_order $block {fe_s0_valid fe_s0_ready fe_s0_pc* fe_s0_end* fe_s0_taken fe_s0_age* fe_s0_ftq*}]
set stream1 [ports_in_order $block {fe_s1_valid fe_s1_ready fe_s1_pc* fe_s1_end* fe_s1_taken fe_s1_age* fe_s1_ftq*}]
set centre0 [expr {$core_west + $quarter}]
set centre1 [expr {$core_east - $quarter}]
spread_horizontal $stream0 $die_north [expr {$centre0 - $stream_span / 2}] [expr {$centre0 + $stream_span / 2}]
spread_horizontal $stream1 $die_north [expr {$centre1 - $stream_span / 2}] [expr {$centre1 + $stream_span / 2}]
spread_horizontal clk $die_north $middle $middle

# Back-end ports on the south edge, inside the gap at mid-length of the macro row
set gap $::env(BPU_CENTRE_GAP)
set back_end [ports_in_order $block {be_redir_* be_upd_*}]
spread_horizontal $back_end 0 [expr {$middle - $gap / 2 + 2.0}] [expr {$middle + $gap / 2 - 2.0}]

# Scan pins on the west edge, each chain's pair at the height of its bands
set chains $::env(BPU_SCAN_CHAINS)
set pitch 0.48
set slots [expr {int(($core_north - $core_south) / $pitch)}]
set taken {}
set height [expr {$core_north - $core_south}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {int(($chain + 0.5) * $height / $chains / $pitch)}]
  while {[dict exists $taken $slot] || [dict exists $taken [expr {$slot + 1}]]} {
    incr slot
  }
  dict set taken $slot "scan_in\[$chain\]"
  dict set taken [expr {$slot + 1}] "scan_out\[$chain\]"
}

# Other west pins fill the free slots from the north edge down
set west [ports_in_order $block {cfg_clk axi_* tck tms tdi tdo trst_n rst_n test_mode scan_en}]
set slot [expr {$slots - 1}]
foreach name $west {
  while {[dict exists $taken $slot]} {
    incr slot -1
  }
  if {$slot < 0} {
    error "pins.tcl: the west edge has no slot left for $name"
  }
  dict set taken $slot $name
}
dict for {slot name} $taken {
  set y [expr {$core_south + ($slot + 0.5) * $pitch}]
  set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M4 -location [list 0 $track] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}

# Stop on a port that no rule placed
foreach bterm [$block getBTerms] {
  set shapes [$bterm getBPins]
  if {[llength $shapes] == 0 || [[lindex $shapes 0] getPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
puts "pins.tcl: [llength [$block getBTerms]] ports placed"
