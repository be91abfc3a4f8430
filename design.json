{
  "top": "naics",
  "files": [
    "rtl/naics_pkg.sv",
    "rtl/bank_quarter.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/decision.sv",
    "rtl/decision_beats.sv",
    "rtl/decision_minimum.sv",
    "rtl/decision_output.sv",
    "rtl/gold_sequence.sv",
    "rtl/ich_estimator.sv",
    "rtl/ich_gram_terms.sv",
    "rtl/ich_pilot_estimate.sv",
    "rtl/lane.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_done_queue.sv",
    "rtl/lane_engine.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_front_end.sv",
    "rtl/lane_layer_link.sv",
    "rtl/lane_pilot_tracker.sv",
    "rtl/lane_prb_terms.sv",
    "rtl/lane_product_unit.sv",
    "rtl/lane_qpsk_unit.sv",
    "rtl/lane_rank_one_unit.sv",
    "rtl/lane_rank_two_unit.sv",
    "rtl/lane_reciprocal.sv",
    "rtl/lane_slicer.sv",
    "rtl/naics.sv",
    "rtl/re_close_queue.sv",
    "rtl/re_context.sv",
    "rtl/re_ingress.sv",
    "rtl/re_port_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/serving_fifo.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/srv_ingress.sv",
    "rtl/test_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "srv_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "srv_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "naics_tb",
    "files": [
      "model/naics_arith_pkg.sv",
      "model/naics_model_pkg.sv",
      "tb/naics_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,full_rate,pilot_end,single_prb",
      "+test=reset_main,reset_srv",
      "+test=backpressure",
      "+test=config_in_window",
      "+test=partial",
      "+test=saturation,detection",
      "+test=ordering",
      "+test=backpressure +seed=2",
      "+test=pacing",
      "+test=pilot_wait,pilot_symbol,pilot_symbol_full_rate",
      "+test=partial_close"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/naics_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/naics_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
