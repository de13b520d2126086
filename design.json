{
  "top": "stallion_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_tap_ram.sv",
    "rtl/eq_tap_store.sv",
    "rtl/eq_input_stage.sv",
    "rtl/eq_crossbar.sv",
    "rtl/eq_prefix_carry.sv",
    "rtl/eq_row_mac.sv",
    "rtl/eq_gray_counter.sv",
    "rtl/eq_bank_control.sv",
    "rtl/eq_tap_update.sv",
    "rtl/eq_regs.sv",
    "rtl/stallion_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tap_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stallion_eq_tb",
    "files": [
      "tb/stallion_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=swap +seed=1",
      "+test=swap +seed=2 +tap_period_ns=1.993 +reg_period_ns=10.07",
      "+test=registers",
      "+test=reset_alone",
      "+test=reset_swap",
      "+test=reset_pairs",
      "+test=scan",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stallion_eq_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_lane_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
