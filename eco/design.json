{
  "top": "dstc",
  "files": [
    "build/eco/src/rtl/rs_gf_pkg.sv",
    "build/eco/src/rtl/aes_cipher.sv",
    "build/eco/src/rtl/aes_ctr.sv",
    "build/eco/src/rtl/aes_key_expand.sv",
    "build/eco/src/rtl/aes_mix_column.sv",
    "build/eco/src/rtl/aes_round.sv",
    "build/eco/src/rtl/aes_sbox.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/bwmap_queue.sv",
    "build/eco/src/rtl/descrambler.sv",
    "build/eco/src/rtl/dstc.sv",
    "build/eco/src/rtl/framer.sv",
    "build/eco/src/rtl/hec_decoder.sv",
    "build/eco/src/rtl/out_fifo.sv",
    "build/eco/src/rtl/ploam_mailbox.sv",
    "build/eco/src/rtl/portid_filter.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rs_chien_forney.sv",
    "build/eco/src/rtl/rs_cw_buffer.sv",
    "build/eco/src/rtl/rs_decoder.sv",
    "build/eco/src/rtl/rs_kes.sv",
    "build/eco/src/rtl/rs_syndrome.sv",
    "build/eco/src/rtl/rx_fifo.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/sram_attr.sv",
    "build/eco/src/rtl/sram_cwbuf.sv",
    "build/eco/src/rtl/sram_fifo.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/xgem_delineator.sv"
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
      "build/eco/src/tb/dstc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=decoder_rate +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=split_sync +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=contention +cases=build/eco/src/tests/cases",
      "+test=framing +cases=build/eco/src/tests/cases",
      "+test=overflow +cases=build/eco/src/tests/cases",
      "+test=framer_enable +cases=build/eco/src/tests/cases",
      "+test=trailer +cases=build/eco/src/tests/cases",
      "+test=counter_clear +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/receive.py",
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
