{
  "top": "icicle_dmap",
  "files": [
    "rtl/dmap_pkg.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sram_bank.sv",
    "rtl/dmap_cell_store.sv",
    "rtl/dmap_cell_in.sv",
    "rtl/dmap_rsqrt.sv",
    "rtl/dmap_cancel.sv",
    "rtl/dmap_givens.sv",
    "rtl/dmap_qr.sv",
    "rtl/dmap_tables.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_llr.sv",
    "rtl/dmap_apb_regs.sv",
    "rtl/dmap_cfg_cdc.sv",
    "rtl/icicle_dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icicle_dmap_tb",
    "files": [
      "tb/icicle_dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=qpsk",
      "+case=d1 +then=cancel_wrap",
      "+case=d3n12 +then=long_block",
      "+case=d1024",
      "+case=config",
      "+case=illegal",
      "+case=core_reset +then=reset_commit",
      "+case=apb_reset",
      "+case=backpressure",
      "+case=slow_input",
      "+case=config_overlap +then=config_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/icicle_dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of the Complex Matrix Inversion Using QR Decomposition"
    ]
  }
}
