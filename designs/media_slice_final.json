{
  "top": "media_slice",
  "files": [
    "build/final/rtl/slice/slice_pkg.sv",
    "build/final/rtl/common/async_fifo.sv",
    "build/final/rtl/common/clock_gate.sv",
    "build/final/rtl/common/ecc_correct.sv",
    "build/final/rtl/common/ecc_encode.sv",
    "build/final/rtl/common/ecc_syndrome.sv",
    "build/final/rtl/common/reset_sync.sv",
    "build/final/rtl/common/sram_256x128.sv",
    "build/final/rtl/common/sram_256x64.sv",
    "build/final/rtl/common/sync_bit.sv",
    "build/final/rtl/slice/cfg_slice.sv",
    "build/final/rtl/slice/cpl_out.sv",
    "build/final/rtl/slice/free_pick.sv",
    "build/final/rtl/slice/media_if.sv",
    "build/final/rtl/slice/media_issue.sv",
    "build/final/rtl/slice/media_port.sv",
    "build/final/rtl/slice/media_slice.sv",
    "build/final/rtl/slice/order_unit.sv",
    "build/final/rtl/slice/req_in.sv",
    "build/final/rtl/slice/randomizer.sv",
    "build/final/rtl/slice/rmw_engine.sv",
    "build/final/rtl/slice/start_gap.sv",
    "build/final/rtl/slice/table_cache.sv",
    "build/final/rtl/slice/table_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "media_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "media_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "media_slice_tb",
    "files": [
      "build/final/tb/feistel_model.sv",
      "build/final/tb/media_device.sv",
      "build/final/tb/media_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/tb/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=gap+move_backlog",
      "+test=core_reset",
      "+test=media_reset",
      "+test=table_ecc+poisoned_line",
      "+test=config+randomizer_map+table_base_sweep",
      "+test=random +seed=1",
      "+test=pointer_restore",
      "+test=media_reset_cut+cut_read_error",
      "+test=abort_frame",
      "+test=region_size+fill_merge_poison"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/final/model/slice.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/media_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_table_hit_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
