{
  "top": "mlu",
  "files": [
    "rtl/mlu_pkg.sv",
    "rtl/mlu_clock_gate.sv",
    "rtl/mlu_synchronizer.sv",
    "rtl/mlu_reset_sync.sv",
    "rtl/mlu_secded_encode.sv",
    "rtl/mlu_address_generator.sv",
    "rtl/mlu_descriptor_table.sv",
    "rtl/mlu_landing_buffer.sv",
    "rtl/mlu_bank_crossbar.sv",
    "rtl/mlu_tile.sv",
    "rtl/mlu_route_decode.sv",
    "rtl/mlu_ingress_queue.sv",
    "rtl/mlu_slot_credit.sv",
    "rtl/mlu_egress.sv",
    "rtl/mlu_register_port.sv",
    "rtl/mlu_spine.sv",
    "rtl/mlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlu_tb",
    "files": [
      "tb/mlu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bitmask",
      "+test=rectangle",
      "+test=conflicts",
      "+test=bank_busy",
      "+test=descriptors",
      "+test=egress_backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=short_reset",
      "+test=register_reset",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlu_model.py",
  "macros": [
    "mlu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlu/config.mk",
    "sdc": [
      "constraints/mlu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
