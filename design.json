{
  "top": "padl",
  "files": [
    "rtl/padl_async_fifo.v",
    "rtl/padl_axi_slave.v",
    "rtl/padl_block_sync.v",
    "rtl/padl_clock_gate.v",
    "rtl/padl_clock_reset.v",
    "rtl/padl_descrambler.v",
    "rtl/padl_deskew.v",
    "rtl/padl_elastic_buffer.v",
    "rtl/padl_keystream.v",
    "rtl/padl_pacp.v",
    "rtl/padl_regs.v",
    "rtl/padl_replay_buffer.v",
    "rtl/padl_reset_sync.v",
    "rtl/padl_rx_buffer.v",
    "rtl/padl_rx_core.v",
    "rtl/padl_rx_gearbox.v",
    "rtl/padl_rx_lane.v",
    "rtl/padl_rx_link.v",
    "rtl/padl_rx_merge.v",
    "rtl/padl_rx_stream.v",
    "rtl/padl_scrambler.v",
    "rtl/padl_sram_128x64.v",
    "rtl/padl_sram_clock_gate.v",
    "rtl/padl_sync.v",
    "rtl/padl_tx_core.v",
    "rtl/padl_tx_gearbox.v",
    "rtl/padl_tx_lane.v",
    "rtl/padl_tx_lane_buffer.v",
    "rtl/padl_tx_link.v",
    "rtl/padl_tx_stream.v",
    "rtl/padl_tx_stripe.v",
    "rtl/padl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.372,
      "target_ns": 1.372
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.372,
      "target_ns": 1.372
    },
    {
      "port": "tx_clk",
      "period_ns": 1.372,
      "target_ns": 1.372
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "padl_tb",
    "files": [
      "sim/fakeregfile_128x64.v",
      "model/padl_ref_pkg.sv",
      "build/bench/tb/padl_phy_model.sv",
      "build/bench/tb/padl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay +then=eob_nac",
      "+test=timeout +then=nac_pair,frame_count",
      "+test=credit +then=short_poll",
      "+test=deskew +then=burst_end",
      "+test=resets +then=relock,lane_stop,axi_reset",
      "+test=pacp +then=pacp_meet",
      "+test=idle +then=sos_eob",
      "+test=axi +then=axi_hold,axi_order",
      "+test=errors +then=restart",
      "+test=offsets",
      "+test=search +then=lost_confirm,resume_keep,resume_reset,resume_ignore,resume_stale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/padl_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/padl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}