{
  "top": "media_slice",
  "files": [
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ecc_correct.sv",
    "rtl/common/ecc_encode.sv",
    "rtl/common/ecc_syndrome.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/slice/slice_pkg.sv",
    "rtl/slice/cfg_slice.sv",
    "rtl/slice/cpl_out.sv",
    "rtl/slice/free_pick.sv",
    "rtl/slice/media_if.sv",
    "rtl/slice/media_issue.sv",
    "rtl/slice/media_port.sv",
    "rtl/slice/media_slice.sv",
    "rtl/slice/order_unit.sv",
    "rtl/slice/req_in.sv",
    "rtl/slice/rmw_engine.sv",
    "rtl/slice/start_gap.sv",
    "rtl/slice/table_cache.sv",
    "rtl/slice/table_fill.sv"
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
      "tb/media_device.sv",
      "tb/media_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=gap+move_backlog",
      "+test=core_reset",
      "+test=media_reset",
      "+test=table_ecc+poisoned_line",
      "+test=config+table_base_sweep",
      "+test=random +seed=1",
      "+test=pointer_restore",
      "+test=media_reset_cut+cut_read_error",
      "+test=abort_frame",
      "+test=region_size+fill_merge_poison"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slice.py",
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
    "figure": "bench_issue_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
