# Macro row

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Find the 14 macros by master and name
set slots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set cell [$master getName]
  if {$cell eq "fakeram_256x64" && [regexp {btb_?([0-3])} $name -> bank]} {
    set key "btb$bank"
  } elseif {$cell eq "fakeregfile_128x64" && [regexp {base_?([01])} $name -> copy]} {
    set key "base$copy"
  } elseif {$cell eq "fakeregfile_128x64" && [regexp {t([1-4])_?bank_?([01])} $name -> table bank]} {
    set key "t${table}_$bank"
  } else {
    error "macros.tcl: no slot for macro $name ($cell)"
  }
  if {[dict exists $slots $key]} {
    error "macros.tcl: $name and [[dict get $slots $key] getName] both match $key"
  }
  dict set slots $key $inst
}
set count [dict size $slots]
if {$count != 14} {
  error "macros.tcl: found $count of the 14 macros ([lsort [dict keys $slots]])"
}

# Row from the centre gap outwards. In each pair the west macro is mirrored so
# that both pin edges face the shared channel; the two base copies face the
# row with their own channel.
set centre_gap $::env(BPU_CENTRE_GAP)
set pair_channel $::env(BPU_PAIR_CHANNEL)
set single_channel $::env(BPU_SINGLE_CHANNEL)
set back_gap $::env(BPU_BACK_GAP)
set east_row [list \
  btb2 MY $pair_channel btb3 R0 $back_gap \
  t3_0 MY $pair_channel t3_1 R0 $back_gap \
  t4_0 MY $pair_channel t4_1 R0 $single_channel \
  base1 R0 0]
set west_row [list \
  btb1 R0 $pair_channel btb0 MY $back_gap \
  t2_1 R0 $pair_channel t2_0 MY $back_gap \
  t1_1 R0 $pair_channel t1_0 MY $single_channel \
  base0 MY 0]

# Snap to the placement site so that the rows beside each macro stay whole
set site_width 0.054
proc on_site {x site_width} {
  return [expr {$site_width * round($x / $site_width)}]
}

set x [expr {$middle + $centre_gap / 2.0}]
foreach {key orientation space} $east_row {
  set inst [dict get $slots $key]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [on_site $x $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros.tcl: %-6s %-45s %s at %.3f" $key [$inst getName] $orientation $x]
  set x [expr {$x + $width + $space}]
}

set x [expr {$middle - $centre_gap / 2.0}]
foreach {key orientation space} $west_row {
  set inst [dict get $slots $key]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [on_site [expr {$x - $width}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros.tcl: %-6s %-45s %s at %.3f" $key [$inst getName] $orientation $x]
  set x [expr {$x - $space}]
}
