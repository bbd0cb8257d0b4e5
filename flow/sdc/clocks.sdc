# Functional clocks

# Core clock
set clk_period 1066.7
create_clock -name clk -period $clk_period [get_ports clk]

# Configuration clock, divided from the core clock outside the block. The
# period is derived from clk's so that every cfg_clk edge lands exactly on a
# clk edge. The two clocks are related and timed against each other.
create_clock -name cfg_clk -period [expr {2 * $clk_period}] [get_ports cfg_clk]

# TAP clock, asynchronous to both
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# tck and clk have no phase relation. Each crossing either enters a two-flop
# synchronizer or is held stable until a synchronized toggle has passed, so its
# wire and logic only need a bound: one core period, and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Same bound for the clk to tck direction
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# cfg_clk and tck have no phase relation either. No logic passes between them,
# but a scan chain can step from one tree to the other through a lockup latch,
# and scan_en held low does not remove that hop from timing. Bound it the same
# way.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks cfg_clk]
