{
  "top": "grs_lane",
  "files": [
    "rtl/grs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/grs_lane.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_row.sv",
    "rtl/lane_sequencer.sv",
    "rtl/line_unit.sv",
    "rtl/regfile_128x64.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grs_tb",
    "files": [
      "rtl/top_pkg.sv",
      "rtl/ahb_register_block.sv",
      "rtl/grs_tile_fetch.sv",
      "rtl/grs_top.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_cell.sv",
      "rtl/tile_fetch_descriptor.sv",
      "rtl/tile_fetch_lane.sv",
      "rtl/tile_fetch_source.sv",
      "rtl/tile_fetch_staging.sv",
      "rtl/tile_fetch_walker.sv",
      "rtl/top_control.sv",
      "rtl/top_deskew.sv",
      "rtl/top_error_row.sv",
      "rtl/top_flow.sv",
      "rtl/top_ingress.sv",
      "rtl/top_output.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram_256x64.sv",
      "tests/tb_pkg.sv",
      "tests/tb_ahb_checker.sv",
      "tests/tb_stream_checker.sv",
      "tests/grs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=copies",
      "+test=phases",
      "+test=reload",
      "+test=ahb_map",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=source_errors"
    ],
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/plan.rst",
  "model": "tests/model/grs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grs_lane.mk",
    "sdc": [
      "constraints/grs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
