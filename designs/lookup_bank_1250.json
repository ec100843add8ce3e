{
  "top": "lookup_bank",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/bank/bank_boundary_compare.sv",
    "rtl/bank/bank_compactor.sv",
    "rtl/bank/bank_hit_fifo.sv",
    "rtl/bank/bank_hold_control.sv",
    "rtl/bank/bank_initializer.sv",
    "rtl/bank/bank_input_queue.sv",
    "rtl/bank/bank_level2_stage.sv",
    "rtl/bank/bank_level3_stage.sv",
    "rtl/bank/bank_list_reader.sv",
    "rtl/bank/bank_node_stage.sv",
    "rtl/bank/bank_output_register.sv",
    "rtl/bank/bank_pointer_stage.sv",
    "rtl/bank/bank_register_bus.sv",
    "rtl/bank/bank_root_stage.sv",
    "rtl/bank/bank_sram_ports.sv",
    "rtl/bank/bank_tree_tables.sv",
    "rtl/bank/lookup_bank.sv"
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
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/top/event_input.sv",
      "rtl/top/hit_output.sv",
      "rtl/top/merge_buffer.sv",
      "rtl/top/merge_lanes.sv",
      "rtl/top/merge_select.sv",
      "rtl/top/reg_core.sv",
      "rtl/top/reg_mgmt.sv",
      "rtl/top/tag_fifo.sv",
      "rtl/top/range_indexer.sv",
      "tb/indexer_tb_pkg.sv",
      "tb/range_indexer_tb.sv"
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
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
