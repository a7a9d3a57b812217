{
  "top": "rdr_tile",
  "files": [
    "rtl/rdr_pkg.sv",
    "rtl/rdr_clock_gate.sv",
    "rtl/rdr_mac_array.sv",
    "rtl/rdr_coef_eval.sv",
    "rtl/rdr_weight.sv",
    "rtl/rdr_tile.sv"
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
      "rtl/rdr_sram_64x256.sv",
      "rtl/rdr_sram_256x64.sv",
      "rtl/rdr_sram_128x64_1r1w.sv",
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
      "rtl/tulle_rdr.sv",
      "tb/rdr_tb_pkg.sv",
      "tb/tulle_rdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "instance": "dut.gen_tile[0].u_tile",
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
      "+test=vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rdr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdr_tile/config.tcl",
    "sdc": [
      "constraints/rdr_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
