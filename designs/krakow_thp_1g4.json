{
  "top": "krakow_thp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_256x64.sv",
    "rtl/mac_slice.sv",
    "rtl/pair_error.sv",
    "rtl/pass_sequencer.sv",
    "rtl/ffe_capture.sv",
    "rtl/training_gen.sv",
    "rtl/precoder_replica.sv",
    "rtl/dsp_engine.sv",
    "rtl/renormalizer.sv",
    "rtl/reset_control.sv",
    "rtl/async_fifo.sv",
    "rtl/mgmt_link.sv",
    "rtl/packet_rx.sv",
    "rtl/packet_tx.sv",
    "rtl/command_control.sv",
    "rtl/krakow_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "krakow_thp_tb",
    "files": [
      "model/thp_model_pkg.sv",
      "tb/thp_bench_pkg.sv",
      "tb/krakow_thp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both",
      "+test=lock",
      "+test=phase",
      "+test=commands",
      "+test=windows",
      "+test=numerics",
      "+test=packets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/thp_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/krakow_thp_func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_per_tap",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
