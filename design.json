{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_icg.sv",
    "rtl/bpu_clock_mux.sv",
    "rtl/bpu_clock_reset.sv",
    "rtl/bpu_btb_ram.sv",
    "rtl/bpu_dir_ram.sv",
    "rtl/bpu_tables.sv",
    "rtl/bpu_mbist.sv",
    "rtl/bpu_tap.sv",
    "rtl/bpu_csr.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_arbiter.sv",
    "rtl/bpu_lookup.sv",
    "rtl/bpu_ftq.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667},
    {"port": "cfg_clk", "period_ns": 2.1334, "target_ns": 2.1334},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bpu_tb",
    "files": ["tb/bpu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fail +stuck_macro=u_ +stuck_bit=37 +stuck_value=1",
      "+test=conflict",
      "+test=backpressure +seed=1 +passes=2",
      "+test=tagged",
      "+test=redirect",
      "+test=update",
      "+test=resets",
      "+test=csr",
      "+test=tap",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpu_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_sustained_blocks_per_100_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "A Branch Prediction Mechanism Using Adaptive Branch History Length",
    "Studying New Ways for Improving Adaptive History Length Branch Predictors"
  ]}
}
