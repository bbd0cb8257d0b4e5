# Functional mode for the timing model

source flow/sdc/clocks.sdc

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Keep each clock mux to its own clock
set_disable_timing -from A1 -to Y [get_cells u_clock_reset/u_cfg_clk_mux/u_mux]
set_disable_timing -from A1 -to Y [get_cells u_clock_reset/u_tck_mux/u_mux]

# The drive, load and derates of electrical.sdc are left out. The model
# writer sets loads and derates aside by itself, but it keeps a driving cell
# and would add the buffer at the clock port to every arc of the model.
source flow/sdc/interfaces.sdc
