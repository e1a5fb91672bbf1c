{
  "top": "cranberry_sic",
  "files": [
    "rtl/cranberry_sic_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_buffer.sv",
    "rtl/coef_buffer.sv",
    "rtl/sample_ingress.sv",
    "rtl/coef_ingress.sv",
    "rtl/lane.sv",
    "rtl/reduce_tree.sv",
    "rtl/slicer.sv",
    "rtl/symbol_broadcast.sv",
    "rtl/sym_egress.sv",
    "rtl/sequencer.sv",
    "rtl/apb_bridge.sv",
    "rtl/cranberry_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cranberry_sic_tb",
    "files": ["tb/cranberry_sic_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls,slots +seed=1",
      "+test=stalls,slot_wrap +seed=2",
      "+test=modulations,fullscale,layers",
      "+test=saturation,sat_update",
      "+test=registers,seg_sat,seg_sat_bits",
      "+test=framing +seed=1",
      "+test=core_reset,sat_cut,sat_bound +seed=1",
      "+test=apb_reset,seg_rewrite,seg_halt_rewrite +seed=1",
      "+test=reset_sweep,slot_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=seg_done_clear,seg_sat_clear",
      "+test=apb_after_core_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cranberry_sic_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
