{
  "top": "pulse_sequencer",
  "files": [
    "build/eco_trial/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pulse_sequencer_tb",
    "files": [
      "model/pulse_sequencer_model.sv",
      "build/eco_trial/src/tb/pulse_sequencer_tb_pkg.sv",
      "build/eco_trial/src/tb/pulse_sequencer_tb.sv"
    ],
    "inc": [
      "build/eco_trial/src/tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=late",
      "+test=wrap",
      "+test=buffers",
      "+test=reset_core",
      "+test=reset_lnk",
      "+test=reset_ring",
      "+test=ring",
      "+test=frame",
      "+test=branch",
      "+test=idle_follow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pulse_sequencer_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Timing contracts of the RISC-Q converter-edge datapath"
    ]
  }
}
