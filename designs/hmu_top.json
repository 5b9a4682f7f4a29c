{
  "top": "hmu_top",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/ram_2c64x64.sv",
    "rtl/common/ram_1r1w128x64.sv",
    "rtl/common/ram_sp256x256.sv",
    "rtl/link/link_crc32.sv",
    "rtl/link/link_ebuf.sv",
    "rtl/link/link_events.sv",
    "rtl/link/link_hdr_check.sv",
    "rtl/link/link_out.sv",
    "rtl/link/link_regs.sv",
    "rtl/link/link_rx.sv",
    "rtl/link/hmu_link.sv",
    "rtl/top/time_base.sv",
    "rtl/top/link_state.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/plane_collect.sv",
    "rtl/top/flow_table.sv",
    "rtl/top/park_buffer.sv",
    "rtl/top/egress.sv",
    "rtl/top/release_engine.sv",
    "rtl/top/merge_pipe.sv",
    "rtl/top/hmu_core.sv",
    "rtl/top/hmu_clocks.sv",
    "rtl/top/hmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lka0_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lka1_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lka2_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lka3_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lkb0_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lkb1_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lkb2_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "lkb3_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lka0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lka1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lka2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lka3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lkb0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lkb1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lkb2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lkb3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmu_top_tb",
    "files": [
      "tb/hmu_tb_pkg.sv",
      "tb/hmu_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=gap_full_load",
      "+test=alternating_loss",
      "+test=slow_flow",
      "+test=crc_errors",
      "+test=link_events",
      "+test=core_reset",
      "+test=cfg_access",
      "+test=egress_ready",
      "+test=reset_min",
      "+test=plane_order",
      "+test=drain_priority"
    ],
    "data": [
      "tests/cases/cells_golden.txt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "hmu_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hmu_top/config.mk",
    "sdc": [
      "constraints/hmu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cells_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
