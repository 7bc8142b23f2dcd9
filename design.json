{
  "top": "azurite_bdm",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/fwd_passthrough.sv",
    "rtl/sample_input.sv",
    "rtl/descriptor_queue.sv",
    "rtl/capture.sv",
    "rtl/buffer_control.sv",
    "rtl/om_estimator.sv",
    "rtl/cordic_vector.sv",
    "rtl/estimate_table.sv",
    "rtl/replay_control.sv",
    "rtl/farrow_lane.sv",
    "rtl/vv_estimator.sv",
    "rtl/derotator.sv",
    "rtl/symbol_output.sv",
    "rtl/event_counters.sv",
    "rtl/config_sync.sv",
    "rtl/result_fifo.sv",
    "rtl/apb_regs.sv",
    "rtl/azurite_bdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 11.764, "target_ns": 11.764},
    {"port": "clk_smp", "period_ns": 23.528, "target_ns": 23.528},
    {"port": "clk_fwd", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_apb", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_fwd_n", "active": "low", "sync": false},
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "azurite_bdm_tb",
    "files": ["tb/azurite_bdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=long_short",
      "+test=long_blocks",
      "+test=timing",
      "+test=backpressure",
      "+test=config",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=short_bursts",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/azurite_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/flow.sdc"]},
  "goal": {"figure": "bench_sustained_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
