# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: port scan_en drives no net"
}

# Collect the flops first, since the loop below replaces them. The first
# stage of each synchronizer stays a plain flop, so that no scan hop leaves
# it and its output feeds the second stage alone.
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {_sync/stage(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    incr unscanned
  } elseif {[regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} $cell -> edge vt]} {
    lappend flops [list $inst "SDF${edge}x1_ASAP7_75t_$vt"]
  } elseif {[string match "DFF*" $cell] || [string match "SDF*" $cell]} {
    error "scan_swap.tcl: [$inst getName] is a $cell, which has no scan twin"
  }
}

# Replace each flop by its scan twin under the same name. SI stays open
# until the chains are stitched after global placement.
set swapped {}
foreach entry $flops {
  lassign $entry inst scan_cell
  set master [$db findMaster $scan_cell]
  if {$master eq "NULL"} {
    error "scan_swap.tcl: no master $scan_cell"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $scan_cell
}

puts "scan_swap.tcl: $unscanned synchronizer first stages left without scan"
if {$unscanned != 6} {
  error "scan_swap.tcl: expected 6 synchronizer first stages, found $unscanned"
}
dict for {cell count} $swapped {
  puts "scan_swap.tcl: $count flops now $cell"
}
if {[dict size $swapped] == 0} {
  error "scan_swap.tcl: found no flop to swap"
}
