# Spoonsful-BPU: the specification's limits for the block bpu (one level, laid out flat).
# Clocks, modes and port prefixes are those of the architecture: clocks clk, cfg_clk and tck;
# modes func (first, the main mode), shift and mbist; ports fe_*, be_*, axi_*, tms/tdi/tdo, scan_*.

kind = "block"
kit = "asap7"
cells = 100000                     # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 x the all-macro MBIST power: 3 / 1.25 at 1.0 x

[routing]
top_layer = "M7"                   # signals route on M1 to M7
top_supply_layer = "M9"            # power uses M8 and M9

[power]
mode = "mbist"                     # the heaviest load: all 14 macros under March C- at the core clock
workload = "test=mbist"
from_ns = "mbist_start_ns"         # the run prints FIGURE lines that bound the March C- window
to_ns = "mbist_end_ns"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }   # per macro, both ports busy

# Clocks. The first entry that matches binds, so named ones come first, each with its modes.
[[timing.clock]]
name = "clk"                       # core clock, 937.5 MHz
modes = ["func", "mbist"]
period_ns = 1.0667

[[timing.clock]]
name = "cfg_clk"                   # configuration clock, 468.75 MHz, divided from the core clock
modes = ["func", "mbist"]
period_ns = 2.1334

[[timing.clock]]
name = "tck"                       # TAP clock, 50 MHz, asynchronous
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = "*"                         # scan shift at 100 MHz on every clock tree
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]    # hold 8 ps, setup 32 ps

# Port budgets: external input and output delay, against the mean clock arrival at the registers.
[[timing.port]]
name = ["fe_*"]                    # fetch target streams, north edge
modes = ["func", "mbist"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["be_*"]                    # back-end redirect and update, south edge
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["axi_*"]                   # AXI4-Lite on cfg_clk, west edge
modes = ["func", "mbist"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]

[[timing.port]]
name = ["tms", "tdi", "tdo"]       # TAP on tck, west edge
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"                         # scan shift: every timed port at 40% of the 10 ns shift period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                         # neighbouring blocks drive with a mid-size buffer and load with a short wire
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from FIGURE lines of the bench's sustained workload run.
[[goal]]
figure = "bench_peak_blocks_per_100_cycles"        # both queues hold a block and fetch is ready on both: two blocks a cycle
min = 200

[[goal]]
figure = "bench_handoff_cycles"                    # taken lookup in one stream to the other stream's first lookup
max = 4

[[goal]]
figure = "bench_sustained_blocks_per_100_cycles"   # over the whole workload window; recorded, bounded by segment handoff

# Outline: 53% utilization of cells, taps and macros. At the cell area of release 1.0
# (15,283 um2 with taps and macros) and up to 1% more for spare cells, a 4:1 die of
# 346.68 x 86.67 um (core 344.52 x 84.51 um, 313 rows) gives 52.5 to 53.0%.
[[goal]]
figure = "die_area_um2"
max = 30050
