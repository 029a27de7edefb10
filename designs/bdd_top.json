{
  "top": "bdd_top",
  "files": [
    "rtl/common/bdd_clock_gate.v",
    "rtl/common/bdd_reset_sync.v",
    "rtl/common/bdd_sync.v",
    "rtl/channel/bdd_agu.v",
    "rtl/channel/bdd_async_fifo.v",
    "rtl/channel/bdd_butterfly.v",
    "rtl/channel/bdd_channel.v",
    "rtl/channel/bdd_channel_ctrl.v",
    "rtl/channel/bdd_cmul.v",
    "rtl/channel/bdd_hybrid.v",
    "rtl/channel/bdd_kernel_rom.v",
    "rtl/channel/bdd_link.v",
    "rtl/channel/bdd_nms.v",
    "rtl/channel/bdd_refine.v",
    "rtl/channel/bdd_rx_bin.v",
    "rtl/channel/bdd_rx_capture.v",
    "rtl/channel/bdd_tile_writer.v",
    "rtl/channel/bdd_twiddle_rom.v",
    "rtl/top/bdd_apb_regs.v",
    "rtl/top/bdd_bank.v",
    "rtl/top/bdd_frame_groups.v",
    "rtl/top/bdd_peak_out.v",
    "rtl/top/bdd_reduce.v",
    "rtl/top/bdd_sequencer.v",
    "rtl/top/bdd_sorter.v",
    "rtl/top/bdd_sram_256x128.v",
    "rtl/top/bdd_sram_clocks.v",
    "rtl/top/bdd_top.v",
    "rtl/top/bdd_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdd_tb",
    "files": [
      "tb/bdd_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=link_errors",
      "+test=offsets",
      "+test=template_regs",
      "+test=rank_lowthr",
      "+test=slow_core +core_period_ns=2.222",
      "+test=backpressure",
      "+test=boundary_lowdose_empty",
      "+test=fullscale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bdd_model.py",
  "macros": [
    "fakeram_256x128",
    "bdd_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bdd_top/config.mk",
    "sdc": [
      "constraints/bdd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pattern_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
