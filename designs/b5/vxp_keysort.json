{
  "top": "vxp_keysort",
  "files": [
    "build/patched/rtl/vxp_pkg.sv",
    "build/patched/rtl/vxp_batch.sv",
    "build/patched/rtl/vxp_bitonic.sv",
    "build/patched/rtl/vxp_clock_gate.sv",
    "build/patched/rtl/vxp_dist.sv",
    "build/patched/rtl/vxp_keysort.sv",
    "build/patched/rtl/vxp_ks_fifo.sv",
    "build/patched/rtl/vxp_morton.sv",
    "build/patched/rtl/vxp_quant.sv",
    "build/patched/rtl/vxp_serial.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kopje_vxp_tb",
    "instance": "dut.u_keysort",
    "files": [
      "build/patched/rtl/kopje_vxp.sv",
      "build/patched/rtl/vxp_bank.sv",
      "build/patched/rtl/vxp_bank_ctl.sv",
      "build/patched/rtl/vxp_bank_fifo.sv",
      "build/patched/rtl/vxp_cdc.sv",
      "build/patched/rtl/vxp_count.sv",
      "build/patched/rtl/vxp_drain.sv",
      "build/patched/rtl/vxp_in_reg.sv",
      "build/patched/rtl/vxp_merge.sv",
      "build/patched/rtl/vxp_merge_pair.sv",
      "build/patched/rtl/vxp_regport.sv",
      "build/patched/rtl/vxp_rmw.sv",
      "build/patched/rtl/vxp_rst_sync.sv",
      "build/patched/rtl/vxp_seq.sv",
      "build/patched/rtl/vxp_sram.sv",
      "build/patched/rtl/vxp_sync.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxp_keysort.tcl",
    "sdc": [
      "constraints/b5/vxp_keysort.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
