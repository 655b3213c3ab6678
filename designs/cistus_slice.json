{
  "top": "cistus_slice",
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
    "rtl/cistus_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.299, "target_ns": 7.299}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cistus_slice_tb",
    "files": ["tb/cistus_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=latency",
      "+test=burst_in_phase,burst_opposite",
      "+test=overflow_epoch",
      "+test=drain_one",
      "+test=wrap40",
      "+test=flush_end",
      "+test=merge_no_winner",
      "+test=virus",
      "+test=fixed_cases",
      "+test=traffic +seed=2",
      "+test=fall_through_inflight,fall_through_epoch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cistus_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cistus_slice/config.mk", "sdc": ["constraints/cistus_slice_func.sdc"]},
  "goal": {"figure": "bench_record_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
