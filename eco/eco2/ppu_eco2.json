{
  "top": "ppu",
  "files": [
    "build/ppu_eco2/src/rtl/ppu_pkg.sv",
    "build/ppu_eco2/src/rtl/ppu.sv",
    "build/ppu_eco2/src/rtl/ppu_axi.sv",
    "build/ppu_eco2/src/rtl/ppu_candidate_list.sv",
    "build/ppu_eco2/src/rtl/ppu_clock_gate.sv",
    "build/ppu_eco2/src/rtl/ppu_copy.sv",
    "build/ppu_eco2/src/rtl/ppu_epoch.sv",
    "build/ppu_eco2/src/rtl/ppu_epoch_valid.sv",
    "build/ppu_eco2/src/rtl/ppu_event_counter.sv",
    "build/ppu_eco2/src/rtl/ppu_link.sv",
    "build/ppu_eco2/src/rtl/ppu_lookup_xbar.sv",
    "build/ppu_eco2/src/rtl/ppu_outbound_queue.sv",
    "build/ppu_eco2/src/rtl/ppu_planner.sv",
    "build/ppu_eco2/src/rtl/ppu_reg_bridge.sv",
    "build/ppu_eco2/src/rtl/ppu_regs.sv",
    "build/ppu_eco2/src/rtl/ppu_remap_bank.sv",
    "build/ppu_eco2/src/rtl/ppu_reset_sync.sv",
    "build/ppu_eco2/src/rtl/ppu_round_robin.sv",
    "build/ppu_eco2/src/rtl/ppu_sample_xbar.sv",
    "build/ppu_eco2/src/rtl/ppu_skid.sv",
    "build/ppu_eco2/src/rtl/ppu_slice.sv",
    "build/ppu_eco2/src/rtl/ppu_slice_counters.sv",
    "build/ppu_eco2/src/rtl/ppu_slice_epoch.sv",
    "build/ppu_eco2/src/rtl/ppu_slice_input.sv",
    "build/ppu_eco2/src/rtl/ppu_slice_update.sv",
    "build/ppu_eco2/src/rtl/ppu_sram_256x256.sv",
    "build/ppu_eco2/src/rtl/ppu_sram_256x64.sv",
    "build/ppu_eco2/src/rtl/ppu_swap.sv",
    "build/ppu_eco2/src/rtl/ppu_sync.sv",
    "build/ppu_eco2/src/rtl/ppu_table.sv",
    "build/ppu_eco2/src/rtl/ppu_table_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/ppu_eco2/src/tb/ppu_chiplet.sv",
      "build/ppu_eco2/src/tb/ppu_axi_memory.sv",
      "build/ppu_eco2/src/tb/ppu_tb.sv"
    ],
    "inc": [
      "build/ppu_eco2/src/tb"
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
      "+test=meet,burst_held_responses,slow_reads +seed=11",
      "+test=core_reset +seed=5",
      "+test=register_reset,reset_release,abandoned_read +seed=6",
      "+test=random_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=candidates +seed=9",
      "+test=bank_races +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ppu_eco2/src/model/ppu_model.py",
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
