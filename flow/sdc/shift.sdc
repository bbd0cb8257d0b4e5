# Scan shift mode

# The shift clock enters at clk and reaches all three trees through the clock
# muxes. scan_en is left free so that capture paths are timed as well.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select clk at the cfg_clk and tck roots. The tester holds the two unused
# clock ports low during shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {cfg_clk tck}]

source flow/sdc/electrical.sdc

# Give every other port 40 % of the shift period
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {cfg_clk tck test_mode}} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$shift -max 4000 $timed_inputs
if {![info exists ::bpu_input_hold_margin]} {
  set ::bpu_input_hold_margin 0
}
set_input_delay {*}$shift -min [expr {-$::bpu_input_hold_margin}] $timed_inputs
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
