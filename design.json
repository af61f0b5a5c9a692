{
  "top": "rinca_ufd",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_engine_pkg.sv",
    "rtl/ufd_apb.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_edge_bank.sv",
    "rtl/ufd_engine.sv",
    "rtl/ufd_engine_arbiter.sv",
    "rtl/ufd_engine_context.sv",
    "rtl/ufd_engine_result.sv",
    "rtl/ufd_feedthrough.sv",
    "rtl/ufd_frontier.sv",
    "rtl/ufd_graph.sv",
    "rtl/ufd_ingest.sv",
    "rtl/ufd_output.sv",
    "rtl/ufd_peel_dispatch.sv",
    "rtl/ufd_peel_lane.sv",
    "rtl/ufd_peeler.sv",
    "rtl/ufd_regs.sv",
    "rtl/ufd_reset_sync.sv",
    "rtl/ufd_sequencer.sv",
    "rtl/ufd_sram_128x64.sv",
    "rtl/ufd_sram_256x128.sv",
    "rtl/ufd_sram_256x64.sv",
    "rtl/ufd_sram_64x256.sv",
    "rtl/ufd_sync.sv",
    "rtl/ufd_vertex_bank.sv",
    "rtl/ufd_xbar.sv",
    "rtl/rinca_ufd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rinca_ufd_tb",
    "files": [
      "tb/rinca_ufd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wrap +seed=2",
      "+test=pheno +seed=3",
      "+test=engines +seed=4",
      "+test=dense +seed=5",
      "+test=flush +seed=6",
      "+test=directed +seed=7",
      "+test=backpressure +seed=8",
      "+test=seqerr +seed=9",
      "+test=apb +seed=10",
      "+test=resets +seed=11",
      "+test=feedthrough +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ufd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rinca_ufd_func.sdc",
      "constraints/rinca_ufd_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slide_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
