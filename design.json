{
  "top": "ppu",
  "files": [
    "rtl/ppu_pkg.sv",
    "rtl/ppu.sv",
    "rtl/ppu_axi.sv",
    "rtl/ppu_candidate_list.sv",
    "rtl/ppu_clock_gate.sv",
    "rtl/ppu_copy.sv",
    "rtl/ppu_epoch.sv",
    "rtl/ppu_epoch_valid.sv",
    "rtl/ppu_event_counter.sv",
    "rtl/ppu_link.sv",
    "rtl/ppu_lookup_xbar.sv",
    "rtl/ppu_outbound_queue.sv",
    "rtl/ppu_planner.sv",
    "rtl/ppu_reg_bridge.sv",
    "rtl/ppu_regs.sv",
    "rtl/ppu_remap_bank.sv",
    "rtl/ppu_reset_sync.sv",
    "rtl/ppu_round_robin.sv",
    "rtl/ppu_sample_xbar.sv",
    "rtl/ppu_skid.sv",
    "rtl/ppu_slice.sv",
    "rtl/ppu_slice_counters.sv",
    "rtl/ppu_slice_epoch.sv",
    "rtl/ppu_slice_input.sv",
    "rtl/ppu_slice_update.sv",
    "rtl/ppu_sram_256x256.sv",
    "rtl/ppu_sram_256x64.sv",
    "rtl/ppu_swap.sv",
    "rtl/ppu_sync.sv",
    "rtl/ppu_table.sv",
    "rtl/ppu_table_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppu_tb",
    "files": [
      "tb/ppu_chiplet.sv",
      "tb/ppu_axi_memory.sv",
      "tb/ppu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=first_touch",
      "+test=swap_traffic +seed=3",
      "+test=acks",
      "+test=batches",
      "+test=meet +seed=11",
      "+test=core_reset +seed=5",
      "+test=register_reset,reset_release,abandoned_read +seed=6",
      "+test=random_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=candidates +seed=9",
      "+test=bank_races +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "ppu_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
