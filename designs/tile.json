{
  "top": "pse_tile",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_tile.sv",
    "rtl/pse_tile_events.sv",
    "rtl/pse_lane.sv",
    "rtl/pse_lane_events.sv",
    "rtl/pse_ram_payload.sv",
    "rtl/pse_ram_class.sv",
    "rtl/pse_ram_transition.sv",
    "rtl/pse_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pse_tb",
    "files": [
      "rtl/pse_apb_slave.sv",
      "rtl/pse_condition.sv",
      "rtl/pse_condition_arbiter.sv",
      "rtl/pse_condition_config.sv",
      "rtl/pse_condition_decide.sv",
      "rtl/pse_condition_lowest.sv",
      "rtl/pse_condition_output.sv",
      "rtl/pse_condition_pending.sv",
      "rtl/pse_condition_pipeline.sv",
      "rtl/pse_condition_queue.sv",
      "rtl/pse_dispatcher.sv",
      "rtl/pse_dispatcher_lanes.sv",
      "rtl/pse_dispatcher_slots.sv",
      "rtl/pse_egress.sv",
      "rtl/pse_ram_flow.sv",
      "rtl/pse_regfile_pending.sv",
      "rtl/pse_regs.sv",
      "rtl/pse_reset_sync.sv",
      "rtl/pse_station.sv",
      "rtl/pse_sync.sv",
      "rtl/pse_top.sv",
      "tb/pse_ref_pkg.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=burst",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +seed=3",
      "+test=egress_hold",
      "+test=tables",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pse_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}