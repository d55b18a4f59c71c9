{
  "top": "viu",
  "files": [
    "rtl/viu_sync.sv",
    "rtl/viu_reset_sync.sv",
    "rtl/viu_clock_gate.sv",
    "rtl/viu_sram.sv",
    "rtl/viu_input.sv",
    "rtl/viu_splat.sv",
    "rtl/viu_bank.sv",
    "rtl/viu_readout.sv",
    "rtl/viu_normalize.sv",
    "rtl/viu_blend.sv",
    "rtl/viu_regs.sv",
    "rtl/viu_cdc.sv",
    "rtl/viu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_pclk_in", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "frame_rstn_in", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn_in", "active": "low", "sync": false}],
  "bench": {
    "top": "viu_tb",
    "files": ["tb/viu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=meet",
      "+test=edges",
      "+test=depth",
      "+test=protocol",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets_transfer",
      "+test=ramp",
      "+test=apb",
      "+test=status_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/viu_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/viu_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 280},
  "lineage": {"kind": "own", "documents": []}
}
