{
  "top": "tulle_rdr",
  "files": [
    "rtl/rdr_pkg.sv",
    "rtl/rdr_clock_gate.sv",
    "rtl/rdr_sram_64x256.sv",
    "rtl/rdr_sram_256x64.sv",
    "rtl/rdr_sram_128x64_1r1w.sv",
    "rtl/rdr_mac_array.sv",
    "rtl/rdr_coef_eval.sv",
    "rtl/rdr_weight.sv",
    "rtl/rdr_tile.sv",
    "rtl/rdr_reset.sv",
    "rtl/rdr_bus_stage.sv",
    "rtl/rdr_parser.sv",
    "rtl/rdr_regs.sv",
    "rtl/rdr_row_buffer.sv",
    "rtl/rdr_aligner.sv",
    "rtl/rdr_kernel_store.sv",
    "rtl/rdr_grid_store.sv",
    "rtl/rdr_sequencer.sv",
    "rtl/rdr_spine.sv",
    "rtl/rdr_crc32.sv",
    "rtl/rdr_gather.sv",
    "rtl/rdr_out_fifo.sv",
    "rtl/tulle_rdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tulle_rdr_tb",
    "files": [
      "tb/rdr_tb_pkg.sv",
      "tb/tulle_rdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=kernels",
      "+test=grid",
      "+test=registers",
      "+test=backpressure",
      "+test=pauses",
      "+test=reset",
      "+test=limits",
      "+test=malformed",
      "+test=vectors",
      "+test=reset_pulse",
      "+test=stream_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rdr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rdr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tulle_rdr/config.tcl",
    "sdc": [
      "constraints/tulle_rdr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
