{
  "top": "kopje_vxp",
  "files": [
    "rtl/vxp_pkg.sv",
    "rtl/kopje_vxp.sv",
    "rtl/vxp_bank.sv",
    "rtl/vxp_bank_ctl.sv",
    "rtl/vxp_bank_fifo.sv",
    "rtl/vxp_batch.sv",
    "rtl/vxp_bitonic.sv",
    "rtl/vxp_cdc.sv",
    "rtl/vxp_clock_gate.sv",
    "rtl/vxp_count.sv",
    "rtl/vxp_dist.sv",
    "rtl/vxp_drain.sv",
    "rtl/vxp_in_reg.sv",
    "rtl/vxp_keysort.sv",
    "rtl/vxp_ks_fifo.sv",
    "rtl/vxp_merge.sv",
    "rtl/vxp_merge_pair.sv",
    "rtl/vxp_morton.sv",
    "rtl/vxp_quant.sv",
    "rtl/vxp_regport.sv",
    "rtl/vxp_rmw.sv",
    "rtl/vxp_rst_sync.sv",
    "rtl/vxp_seq.sv",
    "rtl/vxp_serial.sv",
    "rtl/vxp_sram.sv",
    "rtl/vxp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
      "tb/kopje_vxp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/vxp_model.py",
  "macros": [
    "fakeram_256x128",
    "vxp_bank",
    "vxp_keysort"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kopje_vxp.tcl",
    "sdc": [
      "constraints/revc/kopje_vxp.func.sdc"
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
