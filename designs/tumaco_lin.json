{
  "top": "tumaco_lin",
  "files": [
    "rtl/common/clock_divider.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/lane_coefficient_bank.sv",
    "rtl/lane/lane_delay_accumulator.sv",
    "rtl/lane/lane_error_terms.sv",
    "rtl/lane/lane_farrow.sv",
    "rtl/lane/lane_horner.sv",
    "rtl/lane/lane_postdistorter.sv",
    "rtl/lane/lane_split_product.sv",
    "rtl/lane/lane_window.sv",
    "rtl/lane/tumaco_lane.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/capture_control.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/delay_control.sv",
    "rtl/top/delay_tracker.sv",
    "rtl/top/memory_bank.sv",
    "rtl/top/pass_through.sv",
    "rtl/top/profile_loader.sv",
    "rtl/top/reference_readout.sv",
    "rtl/top/register_bank.sv",
    "rtl/top/revision_bit.sv",
    "rtl/top/sample_io.sv",
    "rtl/top/sfo_accumulator.sv",
    "rtl/top/sfo_divider.sv",
    "rtl/top/sfo_estimator.sv",
    "rtl/top/sfo_solver.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/training_control.sv",
    "rtl/top/tumaco_lin.sv",
    "rtl/top/window_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_adc",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ck_pt",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tumaco_lin_tb",
    "files": [
      "tb/tumaco_tb_pkg.sv",
      "tb/ahb_port.sv",
      "tb/tumaco_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linearizer",
      "+test=wraps",
      "+test=train_start",
      "+test=closed_loops",
      "+test=live_profile,abort_windows",
      "+test=ahb",
      "+test=resets,port_resets",
      "+test=dividers",
      "+test=corrections,correction_flags",
      "+test=ordering",
      "+test=status_polls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "tumaco_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tumaco_lin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}