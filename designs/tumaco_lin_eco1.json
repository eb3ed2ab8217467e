{
  "top": "tumaco_lin",
  "files": [
    "build/eco1/src/rtl/common/clock_divider.sv",
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/common/clock_mux.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "build/eco1/src/rtl/common/sram_256x128.sv",
    "build/eco1/src/rtl/common/sram_256x64.sv",
    "build/eco1/src/rtl/common/sram_64x256.sv",
    "build/eco1/src/rtl/common/sync_2ff.sv",
    "build/eco1/src/rtl/lane/lane_coefficient_bank.sv",
    "build/eco1/src/rtl/lane/lane_delay_accumulator.sv",
    "build/eco1/src/rtl/lane/lane_error_terms.sv",
    "build/eco1/src/rtl/lane/lane_farrow.sv",
    "build/eco1/src/rtl/lane/lane_horner.sv",
    "build/eco1/src/rtl/lane/lane_postdistorter.sv",
    "build/eco1/src/rtl/lane/lane_split_product.sv",
    "build/eco1/src/rtl/lane/lane_window.sv",
    "build/eco1/src/rtl/lane/tumaco_lane.sv",
    "build/eco1/src/rtl/top/ahb_slave.sv",
    "build/eco1/src/rtl/top/capture_control.sv",
    "build/eco1/src/rtl/top/clock_reset.sv",
    "build/eco1/src/rtl/top/delay_control.sv",
    "build/eco1/src/rtl/top/delay_tracker.sv",
    "build/eco1/src/rtl/top/memory_bank.sv",
    "build/eco1/src/rtl/top/pass_through.sv",
    "build/eco1/src/rtl/top/profile_loader.sv",
    "build/eco1/src/rtl/top/reference_readout.sv",
    "build/eco1/src/rtl/top/register_bank.sv",
    "build/eco1/src/rtl/top/sample_io.sv",
    "build/eco1/src/rtl/top/sfo_accumulator.sv",
    "build/eco1/src/rtl/top/sfo_divider.sv",
    "build/eco1/src/rtl/top/sfo_estimator.sv",
    "build/eco1/src/rtl/top/sfo_solver.sv",
    "build/eco1/src/rtl/top/status_counters.sv",
    "build/eco1/src/rtl/top/training_control.sv",
    "build/eco1/src/rtl/top/tumaco_lin.sv",
    "build/eco1/src/rtl/top/window_control.sv"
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
      "build/eco1/src/tb/tumaco_tb_pkg.sv",
      "build/eco1/src/tb/ahb_port.sv",
      "build/eco1/src/tb/tumaco_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linearizer",
      "+test=wrap_up",
      "+test=wrap_down",
      "+test=train_start",
      "+test=closed_loop",
      "+test=live_profile",
      "+test=ahb",
      "+test=resets",
      "+test=dividers",
      "+test=corrections",
      "+test=ordering"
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