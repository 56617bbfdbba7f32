{
  "top": "vxp_bank",
  "files": [
    "build/overflow/source/rtl/vxp_pkg.sv",
    "build/overflow/source/rtl/vxp_bank.sv",
    "build/overflow/source/rtl/vxp_bank_ctl.sv",
    "build/overflow/source/rtl/vxp_bank_fifo.sv",
    "build/overflow/source/rtl/vxp_clock_gate.sv",
    "build/overflow/source/rtl/vxp_drain.sv",
    "build/overflow/source/rtl/vxp_rmw.sv",
    "build/overflow/source/rtl/vxp_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kopje_vxp_tb",
    "instance": "dut.u_bank0",
    "files": [
      "build/overflow/source/rtl/kopje_vxp.sv",
      "build/overflow/source/rtl/vxp_batch.sv",
      "build/overflow/source/rtl/vxp_bitonic.sv",
      "build/overflow/source/rtl/vxp_cdc.sv",
      "build/overflow/source/rtl/vxp_count.sv",
      "build/overflow/source/rtl/vxp_dist.sv",
      "build/overflow/source/rtl/vxp_in_reg.sv",
      "build/overflow/source/rtl/vxp_keysort.sv",
      "build/overflow/source/rtl/vxp_ks_fifo.sv",
      "build/overflow/source/rtl/vxp_merge.sv",
      "build/overflow/source/rtl/vxp_merge_pair.sv",
      "build/overflow/source/rtl/vxp_morton.sv",
      "build/overflow/source/rtl/vxp_quant.sv",
      "build/overflow/source/rtl/vxp_regport.sv",
      "build/overflow/source/rtl/vxp_rst_sync.sv",
      "build/overflow/source/rtl/vxp_seq.sv",
      "build/overflow/source/rtl/vxp_serial.sv",
      "build/overflow/source/rtl/vxp_sync.sv",
      "build/overflow/source/tb/kopje_vxp_tb.sv"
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
  "model": "build/overflow/source/model/vxp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxp_bank.tcl",
    "sdc": [
      "constraints/a5/vxp_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
