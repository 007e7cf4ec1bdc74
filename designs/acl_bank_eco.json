{
  "top": "acl_bank",
  "files": [
    "build/eco/src/rtl/acl_pkg.sv",
    "build/eco/src/rtl/acl_ecc_dec.sv",
    "build/eco/src/rtl/acl_bank_pair.sv",
    "build/eco/src/rtl/acl_bank_merge.sv",
    "build/eco/src/rtl/acl_sram.sv",
    "build/eco/src/rtl/acl_bank.sv"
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
    "top": "acl_tb",
    "files": [
      "build/eco/src/rtl/acl_sync.sv",
      "build/eco/src/rtl/acl_reset_sync.sv",
      "build/eco/src/rtl/acl_clock_gate.sv",
      "build/eco/src/rtl/acl_ecc_enc.sv",
      "build/eco/src/rtl/acl_ingress.sv",
      "build/eco/src/rtl/acl_xbar.sv",
      "build/eco/src/rtl/acl_fold.sv",
      "build/eco/src/rtl/acl_combiner.sv",
      "build/eco/src/rtl/acl_regs.sv",
      "build/eco/src/rtl/acl_apb_bridge.sv",
      "build/eco/src/rtl/bodrog_acl.sv",
      "build/eco/src/model/acl_model.sv",
      "build/eco/src/tb/acl_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=banks",
      "+test=multipass",
      "+test=ecc",
      "+test=maint",
      "+test=apb",
      "+test=rules",
      "+test=resets",
      "+test=resets_apb",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/acl_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_bank/settings.tcl",
    "sdc": [
      "constraints/acl_bank_func.sdc"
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
