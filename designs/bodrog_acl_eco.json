{
  "top": "bodrog_acl",
  "files": [
    "build/eco/src/rtl/acl_pkg.sv",
    "build/eco/src/rtl/acl_sync.sv",
    "build/eco/src/rtl/acl_reset_sync.sv",
    "build/eco/src/rtl/acl_clock_gate.sv",
    "build/eco/src/rtl/acl_ecc_enc.sv",
    "build/eco/src/rtl/acl_ecc_dec.sv",
    "build/eco/src/rtl/acl_bank_pair.sv",
    "build/eco/src/rtl/acl_bank_merge.sv",
    "build/eco/src/rtl/acl_sram.sv",
    "build/eco/src/rtl/acl_bank.sv",
    "build/eco/src/rtl/acl_ingress.sv",
    "build/eco/src/rtl/acl_xbar.sv",
    "build/eco/src/rtl/acl_fold.sv",
    "build/eco/src/rtl/acl_combiner.sv",
    "build/eco/src/rtl/acl_regs.sv",
    "build/eco/src/rtl/acl_apb_bridge.sv",
    "build/eco/src/rtl/bodrog_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "acl_tb",
    "files": [
      "build/eco/src/model/acl_model.sv",
      "build/eco/src/tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeram_256x128",
    "acl_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/bodrog_acl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
