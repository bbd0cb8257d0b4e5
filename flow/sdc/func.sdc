# Functional mode

source flow/sdc/clocks.sdc

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each clock mux is an AND-OR cell whose clk input stays enabled in the timer,
# because a 0 on its select leaves the output free. Disable that arc so that
# the cfg_clk and tck trees carry their own clock only.
set_disable_timing -from A1 -to Y [get_cells u_clock_reset/u_cfg_clk_mux/u_mux]
set_disable_timing -from A1 -to Y [get_cells u_clock_reset/u_tck_mux/u_mux]

source flow/sdc/electrical.sdc
source flow/sdc/interfaces.sdc
