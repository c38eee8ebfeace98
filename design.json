{
  "top": "cfe_top",
  "files": [
    "rtl/cfe_pkg.sv",
    "rtl/cfe_sync.sv",
    "rtl/cfe_reset_sync.sv",
    "rtl/cfe_clock_gate.sv",
    "rtl/cfe_sram_256x64.sv",
    "rtl/cfe_sram_256x32.sv",
    "rtl/cfe_rx_capture.sv",
    "rtl/cfe_xgmii_decode.sv",
    "rtl/cfe_async_fifo.sv",
    "rtl/cfe_crc32.sv",
    "rtl/cfe_parser.sv",
    "rtl/cfe_stream_table.sv",
    "rtl/cfe_stamp.sv",
    "rtl/cfe_strip.sv",
    "rtl/cfe_cell_buffer.sv",
    "rtl/cfe_port_regs.sv",
    "rtl/cfe_port.sv",
    "rtl/cfe_ingress.sv",
    "rtl/cfe_xbar.sv",
    "rtl/cfe_bank.sv",
    "rtl/cfe_pool.sv",
    "rtl/cfe_reorder.sv",
    "rtl/cfe_ptime_check.sv",
    "rtl/cfe_merge.sv",
    "rtl/cfe_ptp_time.sv",
    "rtl/cfe_regs.sv",
    "rtl/cfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "tb/cfe_tb_pkg.sv",
      "tb/cfe_tb_link.sv",
      "tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +seed=2",
      "+test=out_ready +seed=3",
      "+test=frames +seed=4",
      "+test=reorder_gap +seed=5",
      "+test=pool_full +seed=6",
      "+test=merge_wrap +seed=7",
      "+test=reset_rx +seed=8",
      "+test=reset_core +seed=9",
      "+test=regs_reset +seed=10",
      "+test=reset_all +seed=11",
      "+test=regs +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "cfe_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
