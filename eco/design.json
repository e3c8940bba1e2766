{
  "top": "mau_stage",
  "files": [
    "build/eco/rtl/mau_pkg.sv",
    "build/eco/rtl/mau_action_memory.sv",
    "build/eco/rtl/mau_action_slot.sv",
    "build/eco/rtl/mau_alu.sv",
    "build/eco/rtl/mau_back.sv",
    "build/eco/rtl/mau_clock_gate.sv",
    "build/eco/rtl/mau_container_select.sv",
    "build/eco/rtl/mau_front.sv",
    "build/eco/rtl/mau_gateway.sv",
    "build/eco/rtl/mau_hash.sv",
    "build/eco/rtl/mau_input.sv",
    "build/eco/rtl/mau_key_crossbar.sv",
    "build/eco/rtl/mau_match_unit.sv",
    "build/eco/rtl/mau_match_way.sv",
    "build/eco/rtl/mau_next_table.sv",
    "build/eco/rtl/mau_predicate.sv",
    "build/eco/rtl/mau_program.sv",
    "build/eco/rtl/mau_reset_sync.sv",
    "build/eco/rtl/mau_ring_node.sv",
    "build/eco/rtl/mau_stage.sv",
    "build/eco/rtl/mau_sync.sv",
    "build/eco/rtl/mau_table_decode.sv",
    "build/eco/rtl/mau_write_engine.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mau_stage_tb",
    "files": [
      "build/eco/model/mau_model_pkg.sv",
      "build/eco/tb/mau_bench_pkg.sv",
      "build/eco/tb/mau_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=tables",
      "+test=selects",
      "+test=program_swap",
      "+test=ring_writes",
      "+test=back_to_back",
      "+test=core_reset +pairs",
      "+test=ring_reset",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=gateway_skip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/mau_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mau_stage.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
