{
  "top": "hanley_ref",
  "files": [
    "rtl/hanley_ref_pkg.sv",
    "rtl/beam_weight.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiply.sv",
    "rtl/control_regs.sv",
    "rtl/event_status.sv",
    "rtl/fill_accumulate.sv",
    "rtl/ifft_block_counter.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_engine.sv",
    "rtl/playout.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/symbol_ring.sv",
    "rtl/tap_ingress.sv",
    "rtl/hanley_ref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hanley_ref_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/reset_driver.sv",
      "tb/tap_source.sv",
      "tb/trigger_source.sv",
      "tb/control_master.sv",
      "tb/reference_monitor.sv",
      "tb/hanley_ref_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial_load",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=ingress_review",
      "+test=disarm_review",
      "+test=window_edges",
      "+test=window_late",
      "+test=registers",
      "+test=stream_rules",
      "+test=mixed_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hanley_ref.func.sdc"
    ]
  },
  "goal": {
    "figure": "transform_cycles_at_two_butterflies",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
