{
  "top": "ardmore_ecs",
  "files": [
    "build/metal/src/rtl/ardmore_ecs.sv",
    "build/metal/src/rtl/ecs_axil.sv",
    "build/metal/src/rtl/ecs_clock_gate.sv",
    "build/metal/src/rtl/ecs_config.sv",
    "build/metal/src/rtl/ecs_engine.sv",
    "build/metal/src/rtl/ecs_free_list.sv",
    "build/metal/src/rtl/ecs_ingest.sv",
    "build/metal/src/rtl/ecs_out_port.sv",
    "build/metal/src/rtl/ecs_reset_sync.sv",
    "build/metal/src/rtl/ecs_seal_queue.sv",
    "build/metal/src/rtl/ecs_sequencer.sv",
    "build/metal/src/rtl/ecs_sram_acc.sv",
    "build/metal/src/rtl/ecs_sram_seal.sv"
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
      "build/metal/src/tb/ardmore_ecs_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [
      "build/metal/src/tests/cases/model_case.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=geometry",
      "+test=errors_and_clear",
      "+test=backpressure",
      "+test=tables_and_free_low",
      "+test=seals",
      "+test=resets",
      "+test=model_case",
      "+test=recovery",
      "+test=framing",
      "+test=axi_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/ecs_model.py",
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
