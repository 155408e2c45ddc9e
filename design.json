{
  "top": "ardmore_ecs",
  "files": [
    "rtl/ardmore_ecs.sv",
    "rtl/ecs_axil.sv",
    "rtl/ecs_clock_gate.sv",
    "rtl/ecs_config.sv",
    "rtl/ecs_engine.sv",
    "rtl/ecs_free_list.sv",
    "rtl/ecs_ingest.sv",
    "rtl/ecs_out_port.sv",
    "rtl/ecs_reset_sync.sv",
    "rtl/ecs_seal_queue.sv",
    "rtl/ecs_sequencer.sv",
    "rtl/ecs_sram_acc.sv",
    "rtl/ecs_sram_seal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ardmore_ecs_tb",
    "files": [
      "tb/ardmore_ecs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_case.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=geometry",
      "+test=errors",
      "+test=backpressure",
      "+test=tables",
      "+test=seals",
      "+test=resets",
      "+test=model_case",
      "+test=recovery",
      "+test=framing",
      "+test=axi_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ecs_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ardmore_ecs_func.sdc"
    ]
  },
  "goal": {
    "figure": "ingest_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
