{
  "top": "kopje_vxp",
  "files": [
    "build/commit_reset/source/rtl/vxp_pkg.sv",
    "build/commit_reset/source/rtl/kopje_vxp.sv",
    "build/commit_reset/source/rtl/vxp_bank.sv",
    "build/commit_reset/source/rtl/vxp_bank_ctl.sv",
    "build/commit_reset/source/rtl/vxp_bank_fifo.sv",
    "build/commit_reset/source/rtl/vxp_batch.sv",
    "build/commit_reset/source/rtl/vxp_bitonic.sv",
    "build/commit_reset/source/rtl/vxp_cdc.sv",
    "build/commit_reset/source/rtl/vxp_clock_gate.sv",
    "build/commit_reset/source/rtl/vxp_count.sv",
    "build/commit_reset/source/rtl/vxp_dist.sv",
    "build/commit_reset/source/rtl/vxp_drain.sv",
    "build/commit_reset/source/rtl/vxp_in_reg.sv",
    "build/commit_reset/source/rtl/vxp_keysort.sv",
    "build/commit_reset/source/rtl/vxp_ks_fifo.sv",
    "build/commit_reset/source/rtl/vxp_merge.sv",
    "build/commit_reset/source/rtl/vxp_merge_pair.sv",
    "build/commit_reset/source/rtl/vxp_morton.sv",
    "build/commit_reset/source/rtl/vxp_quant.sv",
    "build/commit_reset/source/rtl/vxp_regport.sv",
    "build/commit_reset/source/rtl/vxp_rmw.sv",
    "build/commit_reset/source/rtl/vxp_rst_sync.sv",
    "build/commit_reset/source/rtl/vxp_seq.sv",
    "build/commit_reset/source/rtl/vxp_serial.sv",
    "build/commit_reset/source/rtl/vxp_sram.sv",
    "build/commit_reset/source/rtl/vxp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kopje_vxp_tb",
    "files": [
      "build/commit_reset/source/tb/kopje_vxp_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/overflow/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=range",
      "+test=partial",
      "+test=stalls",
      "+test=backlog",
      "+test=static",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=short_reset",
      "+test=reset_edge",
      "+test=static +period_ns=1.37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/commit_reset/source/model/vxp_model.py",
  "macros": [
    "fakeram_256x128",
    "vxp_bank",
    "vxp_keysort"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kopje_vxp.tcl",
    "sdc": [
      "constraints/a5/kopje_vxp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
