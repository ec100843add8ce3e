{
  "top": "lookup_bank",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_128x64.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/sram_64x256.sv",
    "build/eco/src/rtl/bank/bank_boundary_compare.sv",
    "build/eco/src/rtl/bank/bank_compactor.sv",
    "build/eco/src/rtl/bank/bank_hit_fifo.sv",
    "build/eco/src/rtl/bank/bank_hold_control.sv",
    "build/eco/src/rtl/bank/bank_initializer.sv",
    "build/eco/src/rtl/bank/bank_input_queue.sv",
    "build/eco/src/rtl/bank/bank_level2_stage.sv",
    "build/eco/src/rtl/bank/bank_level3_stage.sv",
    "build/eco/src/rtl/bank/bank_list_reader.sv",
    "build/eco/src/rtl/bank/bank_node_stage.sv",
    "build/eco/src/rtl/bank/bank_output_register.sv",
    "build/eco/src/rtl/bank/bank_pointer_stage.sv",
    "build/eco/src/rtl/bank/bank_register_bus.sv",
    "build/eco/src/rtl/bank/bank_root_stage.sv",
    "build/eco/src/rtl/bank/bank_sram_ports.sv",
    "build/eco/src/rtl/bank/bank_tree_tables.sv",
    "build/eco/src/rtl/bank/lookup_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "range_indexer_tb",
    "files": [
      "build/eco/src/rtl/common/reset_sync.sv",
      "build/eco/src/rtl/common/sync_bit.sv",
      "build/eco/src/rtl/top/event_input.sv",
      "build/eco/src/rtl/top/hit_output.sv",
      "build/eco/src/rtl/top/merge_buffer.sv",
      "build/eco/src/rtl/top/merge_lanes.sv",
      "build/eco/src/rtl/top/merge_select.sv",
      "build/eco/src/rtl/top/reg_core.sv",
      "build/eco/src/rtl/top/reg_mgmt.sv",
      "build/eco/src/rtl/top/tag_fifo.sv",
      "build/eco/src/rtl/top/range_indexer.sv",
      "build/eco/src/tb/indexer_tb_pkg.sv",
      "build/eco/src/tb/range_indexer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=multiword",
      "+test=credits",
      "+test=updates",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=eco_stall",
      "+test=eco_mgmt_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/reference.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lookup_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
