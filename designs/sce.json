{
  "top": "sce",
  "files": [
    "rtl/sce_carry_save.sv",
    "rtl/sce_profile_table.sv",
    "rtl/sce_window.sv",
    "rtl/sce_ctrl_points.sv",
    "rtl/sce_evaluator.sv",
    "rtl/sce_accumulate.sv",
    "rtl/sce_decision.sv",
    "rtl/sce_clipper.sv",
    "rtl/sce_job_ctrl.sv",
    "rtl/sce_tile.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_async_fifo.sv",
    "rtl/sce_parser.sv",
    "rtl/sce_ingress.sv",
    "rtl/sce_shot_buf.sv",
    "rtl/sce_bg_buf.sv",
    "rtl/sce_out_buf.sv",
    "rtl/sce_shot_feeder.sv",
    "rtl/sce_job_feeder.sv",
    "rtl/sce_collector.sv",
    "rtl/sce_egress.sv",
    "rtl/sce_tile_gate.sv",
    "rtl/sce_scan_vote.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/sce_axis_source.sv",
      "tb/sce_axis_sink.sv",
      "tb/sce_port_monitor.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_tile",
      "+test=errors +seed=3",
      "+test=limits",
      "+test=backpressure +seed=5",
      "+test=reset_core +seed=11",
      "+test=reset_fabric +seed=12",
      "+test=reset_both +seed=13",
      "+test=reset_core +seed=21",
      "+test=reset_fabric +seed=22",
      "+test=reset_both +seed=23"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "sce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce/setup.tcl",
    "sdc": [
      "constraints/sce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_corner",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
