{
  "top": "media_top",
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
    "rtl/slice/table_fill.sv",
    "rtl/top/cfg_top.sv",
    "rtl/top/cpl_collect.sv",
    "rtl/top/cpl_lane.sv",
    "rtl/top/host_rx.sv",
    "rtl/top/host_tx.sv",
    "rtl/top/interleave.sv",
    "rtl/top/media_top.sv",
    "rtl/top/req_bcast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "media0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media2_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media3_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media4_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media5_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media6_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "media7_clk",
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
      "port": "media0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "media_top_tb",
    "files": [
      "tb/media_device.sv",
      "tb/media_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses+table_base_sweep",
      "+test=interleave+move_backlog",
      "+test=config",
      "+test=errors+fill_merge_poison",
      "+test=credits+credit_after_reset",
      "+test=ordering",
      "+test=core_reset_flush",
      "+test=core_reset",
      "+test=media_reset",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "media_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/media_top.func.sdc"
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
