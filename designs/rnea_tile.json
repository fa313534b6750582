{
  "top": "rnea_tile",
  "files": [
    "rtl/rbd_pkg.sv",
    "rtl/rnea_schedule_pkg.sv",
    "rtl/booth_stage.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_hold.sv",
    "rtl/dadda_tree.sv",
    "rtl/force_file.sv",
    "rtl/link_seq.sv",
    "rtl/mac_lane.sv",
    "rtl/operand_mux.sv",
    "rtl/prefix_adder.sv",
    "rtl/preload_stage.sv",
    "rtl/rnea_tile.sv",
    "rtl/round_sat.sv",
    "rtl/tile_io.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rnea_tile_tb",
    "files": [
      "tb/rnea_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=stream",
      "+test=clip",
      "+test=extremes",
      "+test=reset",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile_sim.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rnea_tile/config.mk",
    "sdc": [
      "constraints/rnea_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
