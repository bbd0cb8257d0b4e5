# Functional port budgets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The flow sets bpu_input_hold_margin to ask for more hold on inputs than the
# budget, because its clock arrivals are estimates until routing. Sign-off
# leaves it unset.
if {![info exists ::bpu_input_hold_margin]} {
  set ::bpu_input_hold_margin 0
}
set input_min [expr {-$::bpu_input_hold_margin}]
set config [at_mean_arrival cfg_clk]
set tap [at_mean_arrival tck]

# Fetch target streams
set fetch_inputs [get_ports -filter "direction == input" fe_*]
set fetch_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core -max 430 $fetch_inputs
set_input_delay {*}$core -min $input_min $fetch_inputs
set_output_delay {*}$core -max 430 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# Back-end redirect and update
set back_end_inputs [get_ports -filter "direction == input" be_*]
set back_end_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$core -max 530 $back_end_inputs
set_input_delay {*}$core -min $input_min $back_end_inputs
set_output_delay {*}$core -max 530 $back_end_outputs
set_output_delay {*}$core -min 0 $back_end_outputs

# AXI4-Lite, reset included
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$config -max 960 $axi_inputs
set_input_delay {*}$config -min $input_min $axi_inputs
set_output_delay {*}$config -max 960 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min $input_min [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Resets. rst_n and trst_n are asynchronous and each enters a two-flop
# synchronizer, so the path to the first stage is bounded to one core period
# and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$tap 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Scan ports. They carry data only in shift mode. Here they get the same 40 %
# of the period as there, which covers the path from the last flop of each
# chain to scan_out.
set scan_share [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_share [get_ports scan_in*]
set_input_delay {*}$core -min $input_min [get_ports scan_in*]
set_output_delay {*}$core -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
