{
  "top": "ppu_slice",
  "files": [
    "rtl/ppu_pkg.sv",
    "rtl/ppu_clock_gate.sv",
    "rtl/ppu_sram_256x64.sv",
    "rtl/ppu_slice_counters.sv",
    "rtl/ppu_epoch_valid.sv",
    "rtl/ppu_candidate_list.sv",
    "rtl/ppu_slice_input.sv",
    "rtl/ppu_slice_update.sv",
    "rtl/ppu_slice_epoch.sv",
    "rtl/ppu_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ppu_slice_tb",
    "files": ["tb/ppu_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_row",
      "+test=gap",
      "+test=saturate",
      "+test=full_list",
      "+test=epoch",
      "+test=reset,reset_list",
      "+test=reads",
      "+test=turns",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
