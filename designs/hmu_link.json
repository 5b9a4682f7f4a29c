{
  "top": "hmu_link",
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
    "rtl/link/hmu_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lnk_clk",
      "period_ns": 0.8532,
      "target_ns": 0.8532
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmu_top_tb",
    "files": [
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
      "rtl/top/hmu_top.sv",
      "tb/hmu_tb_pkg.sv",
      "tb/hmu_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lka0",
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=link_events",
      "+test=reset_min",
      "+test=cfg_access"
    ],
    "data": [
      "tests/cases/cells_golden.txt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hmu_link/config.mk",
    "sdc": [
      "constraints/hmu_link.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
