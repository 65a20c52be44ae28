{
  "top": "dstc",
  "files": [
    "rtl/rs_gf_pkg.sv",
    "rtl/aes_cipher.sv",
    "rtl/aes_ctr.sv",
    "rtl/aes_key_expand.sv",
    "rtl/aes_mix_column.sv",
    "rtl/aes_round.sv",
    "rtl/aes_sbox.sv",
    "rtl/apb_bridge.sv",
    "rtl/bwmap_queue.sv",
    "rtl/descrambler.sv",
    "rtl/dstc.sv",
    "rtl/framer.sv",
    "rtl/hec_decoder.sv",
    "rtl/out_fifo.sv",
    "rtl/ploam_mailbox.sv",
    "rtl/portid_filter.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_cw_buffer.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rx_fifo.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_attr.sv",
    "rtl/sram_cwbuf.sv",
    "rtl/sram_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/xgem_delineator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.6075,
      "target_ns": 1.6075
    },
    {
      "port": "pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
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
    "top": "dstc_tb",
    "files": [
      "tb/dstc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decoder_rate",
      "+test=errors",
      "+test=split_sync",
      "+test=backpressure",
      "+test=resets",
      "+test=contention",
      "+test=framing",
      "+test=overflow",
      "+test=trailer",
      "+test=counter_clear",
      "+test=key_churn"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receive.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dstc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_frames",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Design of A Reed-Solomon Decoder for Gigabit Automotive Ethernet"
    ]
  }
}
