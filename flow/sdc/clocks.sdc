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

# tck has no phase relation to clk or cfg_clk. Each crossing with clk either
# enters a two-flop synchronizer or is held stable until a synchronized toggle
# has passed, and no logic passes between tck and cfg_clk. A scan chain that
# steps between the tck tree and another passes a lockup latch, and scan_en
# held low does not remove that hop from timing. Wire and logic only need a
# bound: one core period, and no hold check. Each direction is one exception,
# because a hop between tck and cfg_clk may or may not exist in a given chain
# order.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks {clk cfg_clk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk cfg_clk}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks {clk cfg_clk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks {clk cfg_clk}] -to [get_clocks tck]
