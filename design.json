{
  "top": "tma",
  "files": [
    "rtl/tma_clock_gate.sv",
    "rtl/tma_sram_1p32x46.sv",
    "rtl/tma_sram_2p64x64.sv",
    "rtl/tma_merge_buffer.sv",
    "rtl/tma_store_buffer.sv",
    "rtl/tma_load_align.sv",
    "rtl/tma_store_align.sv",
    "rtl/tma_cmd.sv",
    "rtl/tma_rag.sv",
    "rtl/tma_tla.sv",
    "rtl/tma_tile_read.sv",
    "rtl/tma_faults.sv",
    "rtl/tma_slots.sv",
    "rtl/tma_drain.sv",
    "rtl/tma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tma_tb",
    "files": [
      "tb/tma_tb_pkg.sv",
      "tb/tma_tb_l1.sv",
      "tb/tma_tb_walker.sv",
      "tb/tma_tb_trf.sv",
      "tb/tma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_l1 +then=mixed_rate",
      "+test=split +then=split_rate,stale_piece",
      "+test=coalesce +then=join_drain,row_table_full",
      "+test=faults +then=walk_faults,lookahead_causes",
      "+test=tlb +then=replacement",
      "+test=scoreboard",
      "+test=backpressure +seed=3",
      "+test=reset",
      "+test=config",
      "+test=model",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tma_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tma_a.tcl",
    "sdc": [
      "constraints/tma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
