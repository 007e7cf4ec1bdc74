{
  "top": "acl_bank",
  "files": [
    "reference/release_1_3/rtl/acl_pkg.sv",
    "reference/release_1_3/rtl/acl_ecc_dec.sv",
    "reference/release_1_3/rtl/acl_bank_pair.sv",
    "reference/release_1_3/rtl/acl_bank_merge.sv",
    "reference/release_1_3/rtl/acl_sram.sv",
    "reference/release_1_3/rtl/acl_bank.sv"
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
      "reference/release_1_3/rtl/acl_sync.sv",
      "reference/release_1_3/rtl/acl_reset_sync.sv",
      "reference/release_1_3/rtl/acl_clock_gate.sv",
      "reference/release_1_3/rtl/acl_ecc_enc.sv",
      "reference/release_1_3/rtl/acl_ingress.sv",
      "reference/release_1_3/rtl/acl_xbar.sv",
      "reference/release_1_3/rtl/acl_fold.sv",
      "reference/release_1_3/rtl/acl_combiner.sv",
      "reference/release_1_3/rtl/acl_regs.sv",
      "reference/release_1_3/rtl/acl_apb_bridge.sv",
      "reference/release_1_3/rtl/bodrog_acl.sv",
      "model/acl_model.sv",
      "tb/acl_tb.sv"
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
  "model": "model/acl_model.sv",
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
