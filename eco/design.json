{
  "top": "rbd_grad",
  "files": [
    "build/eco1/rtl/rbd_pkg.sv",
    "build/eco1/rtl/rnea_schedule_pkg.sv",
    "build/eco1/rtl/batch_sched.sv",
    "build/eco1/rtl/booth_stage.sv",
    "build/eco1/rtl/bus_stage.sv",
    "build/eco1/rtl/carry_save_adder.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/clock_gate_hold.sv",
    "build/eco1/rtl/config_crossing.sv",
    "build/eco1/rtl/cordic.sv",
    "build/eco1/rtl/dadda_tree.sv",
    "build/eco1/rtl/differencer.sv",
    "build/eco1/rtl/drain_port.sv",
    "build/eco1/rtl/feeder.sv",
    "build/eco1/rtl/force_file.sv",
    "build/eco1/rtl/link_seq.sv",
    "build/eco1/rtl/load_port.sv",
    "build/eco1/rtl/mac_lane.sv",
    "build/eco1/rtl/operand_mux.sv",
    "build/eco1/rtl/prefix_adder.sv",
    "build/eco1/rtl/preload_stage.sv",
    "build/eco1/rtl/port_wait.sv",
    "build/eco1/rtl/rbd_grad.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/ring_node.sv",
    "build/eco1/rtl/rnea_tile.sv",
    "build/eco1/rtl/round_sat.sv",
    "build/eco1/rtl/sram_128x64.sv",
    "build/eco1/rtl/sram_256x128.sv",
    "build/eco1/rtl/sram_256x64.sv",
    "build/eco1/rtl/status_crossing.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/tile_io.sv"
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
      "build/eco1/tb/rbd_grad_tb.sv"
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
      "+test=test_mode",
      "+test=port_waits +seed=5"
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
