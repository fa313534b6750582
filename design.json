{
  "top": "rbd_grad",
  "files": [
    "rtl/rbd_pkg.sv",
    "rtl/rnea_schedule_pkg.sv",
    "rtl/batch_sched.sv",
    "rtl/booth_stage.sv",
    "rtl/bus_stage.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_hold.sv",
    "rtl/config_crossing.sv",
    "rtl/cordic.sv",
    "rtl/dadda_tree.sv",
    "rtl/differencer.sv",
    "rtl/drain_port.sv",
    "rtl/feeder.sv",
    "rtl/force_file.sv",
    "rtl/link_seq.sv",
    "rtl/load_port.sv",
    "rtl/mac_lane.sv",
    "rtl/operand_mux.sv",
    "rtl/prefix_adder.sv",
    "rtl/preload_stage.sv",
    "rtl/rbd_grad.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rnea_tile.sv",
    "rtl/round_sat.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_io.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rbd_grad_tb",
    "files": [
      "tb/rbd_grad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kcols",
      "+test=clip",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=1",
      "+test=crossing_resets",
      "+test=backpressure +seed=3",
      "+test=load_rules",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "rnea_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbd_grad/config.mk",
    "sdc": [
      "constraints/rbd_grad_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_knot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
