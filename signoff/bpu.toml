include = ["signoff/bpu.limits.toml", "signoff/bpu_bumps.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

# The layout checks read the timing ECO's result; -D variant=base reads the
# routed database before it, and -D stage=3_place (or another saved stage) an
# earlier one while the flow runs.
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/bpu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bpu/$variant/$stage.odb"
gds = "build/flow/results/asap7/bpu/$variant/6_final.gds"

# The kit's macro Liberty carries a generated 1.345 pJ for every clock edge,
# which the specification's per-macro power replaces. The views without those
# power groups (scripts/strip_macro_power.py) serve every corner, as in the flow.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
lib = { slow = "build/flow/macro_lib/fakeram_256x64.lib", typical = "build/flow/macro_lib/fakeram_256x64.lib", fast = "build/flow/macro_lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { slow = "build/flow/macro_lib/fakeregfile_128x64.lib", typical = "build/flow/macro_lib/fakeregfile_128x64.lib", fast = "build/flow/macro_lib/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]


# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_rst_core_sync.stage"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clock_reset.u_rst_tap_sync.stage"]
reason = "TAP reset, asserted asynchronously and released through a two-flop synchronizer on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tap_start_toggle", "u_tap.tap_tlr_pulse"]
to = ["u_mbist.u_tap_sync.stage"]
reason = "MBIST start toggle and Test-Logic-Reset level from the TAP, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_code"]
to = ["u_tap.u_status_sync.stage"]
reason = "BIST status code, two flops on tck; the code (idle 00, busy 10, done 11, and 01 on the way from done to idle in a core reset) changes one bit per clk cycle, and the clk to tck paths are bounded by one clk period, so a sample is the old status or the new one"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
to = ["u_tap.fail_hold"]
reason = "fail flags are stable from before done rises on clk; the tck copy loads only while the synchronized done is low, so it holds the final flags while done is seen, and Capture-DR reads it only then"

[[crossing]]
scheme = "qualified"
from = ["u_tap.tap_mask"]
to = ["u_mbist.start_mask"]
reason = "the macro mask is held in the TAP and loaded on clk only at the synchronized start toggle"

[[crossing]]
scheme = "other"
from = ["u_tap.dr_shift", "u_tap.state"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "chains that end on a TAP flop drive their scan_out port from tck; scan_out carries data only in the shift mode, where the TAP runs on clk, and nothing reads it in the functional and BIST modes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "only bits 1:0 of CTRL byte 0 are writable, so the other write data and strobe bits are not read"

[[allow]]
what = "unread_input"
names = ["be_upd_target[20]", "be_upd_target[21]", "be_upd_target[22]", "be_upd_target[23]", "be_upd_target[24]", "be_upd_target[25]", "be_upd_target[26]", "be_upd_target[27]", "be_upd_target[28]", "be_upd_target[29]", "be_upd_target[30]", "be_upd_target[31]", "be_upd_target[32]", "be_upd_target[33]", "be_upd_target[34]", "be_upd_target[35]", "be_upd_target[36]", "be_upd_target[37]", "be_upd_target[38]", "be_upd_target[39]", "be_upd_target[40]", "be_upd_target[41]", "be_upd_target[42]", "be_upd_target[43]", "be_upd_target[44]", "be_upd_target[45]", "be_upd_target[46]", "be_upd_target[47]"]
reason = "a BTB entry keeps target bits 19:2, and a prediction takes the upper bits from the fetch address"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "responses are OKAY or SLVERR, so bit 0 of each response is 0, and register bits that the map leaves unused read as 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes between the clk, cfg_clk and tck trees"

# The stitched scan ports also carry paths in the functional modes, where the
# constraints give them 40% of the core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4267]
output_ns = [0.0, 0.4267]

# Hand-off views that integration reads, written by make views and copied into
# views/ by make views-commit
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*_scan_chains.txt"
built = "build/views/*_scan_chains.txt"
