{
  "top": "hortator",
  "files": [
    "rtl/hortator_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sample.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_scale.sv",
    "rtl/sram_activation.sv",
    "rtl/hortator_sequencer.sv",
    "rtl/hortator_prefetch.sv",
    "rtl/hortator_fill_crossbar.sv",
    "rtl/hortator_read_crossbar.sv",
    "rtl/hortator_scale_reader.sv",
    "rtl/hortator_activation.sv",
    "rtl/hortator_lane.sv",
    "rtl/hortator_gating.sv",
    "rtl/hortator_gate_table.sv",
    "rtl/hortator_merge.sv",
    "rtl/hortator_result_buffer.sv",
    "rtl/hortator_compute.sv",
    "rtl/hortator_registers.sv",
    "rtl/hortator_apb.sv",
    "rtl/hortator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hortator_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_core_reset",
      "+test=tlast",
      "+test=partial",
      "+test=gating",
      "+test=registers",
      "+test=lanes3",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hortator_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": ["constraints/hortator_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
