{
  "top": "mau_stage",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/mau_action_memory.sv",
    "rtl/mau_action_slot.sv",
    "rtl/mau_alu.sv",
    "rtl/mau_back.sv",
    "rtl/mau_clock_gate.sv",
    "rtl/mau_container_select.sv",
    "rtl/mau_front.sv",
    "rtl/mau_gateway.sv",
    "rtl/mau_hash.sv",
    "rtl/mau_input.sv",
    "rtl/mau_key_crossbar.sv",
    "rtl/mau_match_unit.sv",
    "rtl/mau_match_way.sv",
    "rtl/mau_next_table.sv",
    "rtl/mau_predicate.sv",
    "rtl/mau_program.sv",
    "rtl/mau_reset_sync.sv",
    "rtl/mau_ring_node.sv",
    "rtl/mau_stage.sv",
    "rtl/mau_sync.sv",
    "rtl/mau_table_decode.sv",
    "rtl/mau_write_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv"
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
      "model/mau_model_pkg.sv",
      "tb/mau_bench_pkg.sv",
      "tb/mau_stage_tb.sv"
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
      "+test=core_reset",
      "+test=core_reset_pairs",
      "+test=ring_reset",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mau_model_pkg.sv",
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
