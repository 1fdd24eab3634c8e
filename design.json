{
  "top": "lbm_engine",
  "files": [
    "rtl/bank_addr.sv",
    "rtl/bank_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/collide_buffer.sv",
    "rtl/collide_lane.sv",
    "rtl/force_constants.sv",
    "rtl/gather_xbar.sv",
    "rtl/index_fetch.sv",
    "rtl/lbm_engine.sv",
    "rtl/moments.sv",
    "rtl/momentum_acc.sv",
    "rtl/nbr_bank.sv",
    "rtl/pop_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/step_control.sv",
    "rtl/stream_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/writeback_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbm_engine_tb",
    "files": [
      "tb/lbm_bench_pkg.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/ring_master.sv",
      "tb/lbm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=bounce_back",
      "+test=streams +seed=1",
      "+test=ring",
      "+test=results",
      "+test=resets +seed=3",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arbitration"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lbm_engine.func.sdc",
      "constraints/lbm_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
