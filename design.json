{
  "top": "karst_roi",
  "files": [
    "rtl/karst_clock_gate.sv",
    "rtl/karst_reset_sync.sv",
    "rtl/karst_axi_regs.sv",
    "rtl/karst_event_order.sv",
    "rtl/karst_track_in.sv",
    "rtl/karst_projector.sv",
    "rtl/karst_context_table.sv",
    "rtl/karst_hit_writer.sv",
    "rtl/karst_hit_bank.sv",
    "rtl/karst_pass_scheduler.sv",
    "rtl/karst_window_matcher.sv",
    "rtl/karst_refit.sv",
    "rtl/karst_window_update.sv",
    "rtl/karst_roi_out.sv",
    "rtl/karst_track_out.sv",
    "rtl/karst_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "axi_clk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "karst_roi_tb",
    "files": ["tb/karst_roi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=overflow",
      "+test=empty",
      "+test=roi_stall",
      "+test=ref_stall",
      "+test=axi",
      "+test=handover",
      "+test=realign",
      "+test=held_bins"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/karst_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/karst_roi_func.sdc"]},
  "goal": {"figure": "track_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
