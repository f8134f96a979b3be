{
  "top": "sva",
  "files": [
    "rtl/sva_pkg.sv",
    "rtl/sva_sync.sv",
    "rtl/sva_clock_gate.sv",
    "rtl/sva_sram_256x64.sv",
    "rtl/sva_sram_256x128.sv",
    "rtl/sva_collar.sv",
    "rtl/sva_bist.sv",
    "rtl/sva_ring.sv",
    "rtl/sva_framer.sv",
    "rtl/sva_solver_adder.sv",
    "rtl/sva_solver_csa.sv",
    "rtl/sva_solver_delay.sv",
    "rtl/sva_solver_srt_step.sv",
    "rtl/sva_solver_lane.sv",
    "rtl/sva_solver_clamp_count.sv",
    "rtl/sva_solver_array.sv",
    "rtl/sva_linebuf.sv",
    "rtl/sva_transpose.sv",
    "rtl/sva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "sva_tb",
    "files": [
      "tb/sva_tb_pkg.sv",
      "tb/sva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=n1",
      "+test=stalls +seed=3",
      "+test=reconfig",
      "+test=drain",
      "+test=core_reset,reset_edge",
      "+test=ring_reset",
      "+test=both_resets +seed=5",
      "+test=ring,commit_copying",
      "+test=bist",
      "+test=framing",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sva_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sva_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
