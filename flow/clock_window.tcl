# The clock window of the port registers, as the specification's clocks item
# defines it (sign-off's clocks check): at every corner, each register on a
# path from or to a data port of clk sees clk within 5% of the period of the
# mean clock arrival at all of clk's registers. The latency of a register is
# that of its active edge, midway between the early and the late arrival,
# and the mean is over every register of clk, not only the port registers:
# both as /opt/signoff/sdc.tcl measures them for the SDC's port budgets
# (::clock_arrival::measure, which the constraints source already).
#
# Sourced by flow/eco_vt.tcl and flow/eco_clock.tcl, after read_sdc.

set ::bpu_window_ps [expr {0.05 * 1066.7}]

# Clock pins of the registers of clk on a path from a data input or to a
# data output (clock, reset, test and TAP ports left out)
proc bpu_port_registers {} {
  set skip {clk cfg_clk tck tms tdi rst_n trst_n scan_en test_mode scan_in*}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set listed 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set listed 1 }
    }
    if {!$listed} { lappend inputs $port }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { continue }
    set clk [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clk ne ""} { dict set clock_pins [get_full_name $clk] $clk }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" {fe_* be_* axi_*}] -startpoints_only -flat -trace_arcs timing] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { continue }
    set clk [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clk ne ""} { dict set clock_pins [get_full_name $clk] $clk }
  }
  set result {}
  dict for {name pin} $clock_pins {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_full_name $clocks] clk] >= 0} { lappend result $name }
  }
  if {[llength $result] == 0} {
    error "clock_window.tcl: no port register of clk found"
  }
  return $result
}

# {{pin deviation_ps corner} ...} for the given port registers, each at the
# corner where it stands furthest from the mean (positive: later than the
# mean), the furthest first; and the mean at each corner, in ps
proc bpu_port_window {names} {
  lassign [::clock_arrival::measure clk] clock pins means
  if {[dict size $means] == 0} {
    error "clock_window.tcl: no clock latency of clk (is the clock propagated?)"
  }
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] $corners
  }
  set rows {}
  foreach name $names {
    if {![dict exists $latency $name]} {
      error "clock_window.tcl: port register $name has no latency of clk"
    }
    set worst ""
    dict for {corner time} [dict get $latency $name] {
      set deviation [expr {($time - [dict get $means $corner]) * 1e12}]
      if {$worst eq "" || abs($deviation) > abs([lindex $worst 0])} {
        set worst [list $deviation $corner]
      }
    }
    lappend rows [list $name {*}$worst]
  }
  set sorted [lsort -decreasing -command bpu_by_size -index 1 $rows]
  set mean_ps {}
  dict for {corner time} $means {
    dict set mean_ps $corner [expr {$time * 1e12}]
  }
  return [list $sorted $mean_ps]
}
proc bpu_by_size {a b} {
  return [expr {abs($a) < abs($b) ? -1 : (abs($a) > abs($b) ? 1 : 0)}]
}

# One line for the log
proc bpu_window_line {label names} {
  lassign [bpu_port_window $names] rows means
  lassign [lindex $rows 0] pin deviation corner
  set over 0
  foreach row $rows {
    if {abs([lindex $row 1]) > $::bpu_window_ps} { incr over }
  }
  set text {}
  dict for {c m} $means { lappend text [format "%s %.1f" $c $m] }
  return [format "%s: %d port registers of clk, mean arrival %s ps; furthest %s at %+.1f ps (%s), window %.1f ps, %d over" \
    $label [llength $rows] [join $text ", "] $pin $deviation $corner $::bpu_window_ps $over]
}
