{
  "top": "cistus_flc",
  "files": [
    "rtl/cistus_pkg.sv",
    "rtl/cistus_sync.sv",
    "rtl/cistus_clock_gate.sv",
    "rtl/cistus_sram_2p.sv",
    "rtl/slice_input.sv",
    "rtl/run_encoder.sv",
    "rtl/fifo_pair.sv",
    "rtl/head_queue.sv",
    "rtl/slice_merge.sv",
    "rtl/cistus_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_queue.sv",
    "rtl/top_merge.sv",
    "rtl/packetizer.sv",
    "rtl/packet_buffer.sv",
    "rtl/stream_out.sv",
    "rtl/apb_slave.sv",
    "rtl/handshake_target.sv",
    "rtl/register_file.sv",
    "rtl/cistus_flc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cistus_flc_tb",
    "files": [
      "tb/cistus_flc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=virus",
      "+test=stream_ready",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=parity",
      "+test=overflow",
      "+test=flush_packet",
      "+test=fixed_cases",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cistus_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cistus_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cistus_flc/config.mk",
    "sdc": [
      "constraints/cistus_flc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
