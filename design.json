{
  "top": "kingaroy_tpp",
  "files": [
    "rtl/tpp_sync.sv",
    "rtl/tpp_reset_sync.sv",
    "rtl/tpp_clock_gate.sv",
    "rtl/tpp_sram_512x32.sv",
    "rtl/tpp_sram_1024x8.sv",
    "rtl/tpp_clocks.sv",
    "rtl/tpp_input_capture.sv",
    "rtl/tpp_slot_sequencer.sv",
    "rtl/tpp_train_position.sv",
    "rtl/tpp_lane.sv",
    "rtl/tpp_sum_formatter.sv",
    "rtl/tpp_ahb_slave.sv",
    "rtl/tpp_config.sv",
    "rtl/kingaroy_tpp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.98, "target_ns": 9.98},
    {"port": "bc_clk", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "bc2x_clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tpp_tb",
    "files": ["tb/tpp_model_pkg.sv", "tb/tpp_sram_models.sv", "tb/tpp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=traffic +rate=1", "+test=rate_switch",
                 "+test=ahb_resets", "+test=random_resets +seed=1", "+test=random_resets +seed=2",
                 "+test=tables", "+test=forwarding", "+test=reset_update", "+test=lock",
                 "+test=bunch", "+test=saturation"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tpp_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kingaroy_tpp.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
