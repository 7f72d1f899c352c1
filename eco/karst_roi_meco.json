{
  "top": "karst_roi",
  "files": [
    "build/meco/rtl/karst_clock_gate.sv",
    "build/meco/rtl/karst_reset_sync.sv",
    "build/meco/rtl/karst_axi_regs.sv",
    "build/meco/rtl/karst_event_order.sv",
    "build/meco/rtl/karst_track_in.sv",
    "build/meco/rtl/karst_projector.sv",
    "build/meco/rtl/karst_context_table.sv",
    "build/meco/rtl/karst_hit_writer.sv",
    "build/meco/rtl/karst_hit_bank.sv",
    "build/meco/rtl/karst_pass_scheduler.sv",
    "build/meco/rtl/karst_window_matcher.sv",
    "build/meco/rtl/karst_refit.sv",
    "build/meco/rtl/karst_window_update.sv",
    "build/meco/rtl/karst_roi_out.sv",
    "build/meco/rtl/karst_track_out.sv",
    "build/meco/rtl/karst_roi.sv"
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
      "+test=workload +revision=meco",
      "+test=latency +revision=meco",
      "+test=core_reset +revision=meco",
      "+test=axi_reset +revision=meco",
      "+test=overflow +revision=meco",
      "+test=empty +revision=meco",
      "+test=roi_stall +revision=meco",
      "+test=ref_stall +revision=meco",
      "+test=axi +revision=meco",
      "+test=handover +revision=meco",
      "+test=realign +revision=meco",
      "+test=held_bins +revision=meco"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/karst_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["eco/karst_roi_eco_func.sdc"]},
  "goal": {"figure": "track_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
