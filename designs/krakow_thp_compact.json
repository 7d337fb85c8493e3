{
  "top": "krakow_thp",
  "files": [
    "build/eco_source/lock_result/rtl/clock_gate.sv",
    "build/eco_source/lock_result/rtl/sync_bit.sv",
    "build/eco_source/lock_result/rtl/sram_256x64.sv",
    "build/eco_source/lock_result/rtl/mac_slice.sv",
    "build/eco_source/lock_result/rtl/pair_error.sv",
    "build/eco_source/lock_result/rtl/pass_sequencer.sv",
    "build/eco_source/lock_result/rtl/ffe_capture.sv",
    "build/eco_source/lock_result/rtl/training_gen.sv",
    "build/eco_source/lock_result/rtl/precoder_replica.sv",
    "build/eco_source/lock_result/rtl/dsp_engine.sv",
    "build/eco_source/lock_result/rtl/renormalizer.sv",
    "build/eco_source/lock_result/rtl/reset_control.sv",
    "build/eco_source/lock_result/rtl/async_fifo.sv",
    "build/eco_source/lock_result/rtl/mgmt_link.sv",
    "build/eco_source/lock_result/rtl/packet_rx.sv",
    "build/eco_source/lock_result/rtl/packet_tx.sv",
    "build/eco_source/lock_result/rtl/command_control.sv",
    "build/eco_source/lock_result/rtl/krakow_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/eco_source/lock_result/model/thp_model_pkg.sv",
      "build/eco_source/lock_result/tb/thp_bench_pkg.sv",
      "build/eco_source/lock_result/tb/krakow_thp_tb.sv"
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
  "model": "build/eco_source/lock_result/model/thp_model_pkg.sv",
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
