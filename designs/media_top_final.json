{
  "top": "media_top",
  "files": [
    "build/final/rtl/common/async_fifo.sv",
    "build/final/rtl/common/clock_gate.sv",
    "build/final/rtl/common/ecc_correct.sv",
    "build/final/rtl/common/ecc_encode.sv",
    "build/final/rtl/common/ecc_syndrome.sv",
    "build/final/rtl/common/reset_sync.sv",
    "build/final/rtl/common/sram_256x128.sv",
    "build/final/rtl/common/sram_256x64.sv",
    "build/final/rtl/common/sync_bit.sv",
    "build/final/rtl/slice/slice_pkg.sv",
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
    "build/final/rtl/slice/table_fill.sv",
    "build/final/rtl/top/cfg_top.sv",
    "build/final/rtl/top/cpl_collect.sv",
    "build/final/rtl/top/cpl_lane.sv",
    "build/final/rtl/top/host_rx.sv",
    "build/final/rtl/top/host_tx.sv",
    "build/final/rtl/top/interleave.sv",
    "build/final/rtl/top/media_top.sv",
    "build/final/rtl/top/req_bcast.sv"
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
      "build/final/tb/feistel_model.sv",
      "build/final/tb/media_device.sv",
      "build/final/tb/media_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/tb/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses+table_base_sweep",
      "+test=interleave+move_backlog",
      "+test=config+keys+sizes",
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
  "model": "build/final/model/top.py",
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
