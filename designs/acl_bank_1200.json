{
  "top": "acl_bank",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_ecc_dec.sv",
    "rtl/acl_bank_pair.sv",
    "rtl/acl_bank_merge.sv",
    "rtl/acl_sram.sv",
    "rtl/acl_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acl_tb",
    "files": [
      "rtl/acl_sync.sv",
      "rtl/acl_reset_sync.sv",
      "rtl/acl_clock_gate.sv",
      "rtl/acl_ecc_enc.sv",
      "rtl/acl_ingress.sv",
      "rtl/acl_xbar.sv",
      "rtl/acl_fold.sv",
      "rtl/acl_combiner.sv",
      "rtl/acl_regs.sv",
      "rtl/acl_apb_bridge.sv",
      "rtl/bodrog_acl.sv",
      "model/acl_model.sv",
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": ["+test=smoke +period_ns=0.833", "+test=banks +period_ns=0.833", "+test=multipass +period_ns=0.833", "+test=ecc +period_ns=0.833", "+test=maint +period_ns=0.833", "+test=apb +period_ns=0.833", "+test=rules +period_ns=0.833", "+test=resets +period_ns=0.833", "+test=resets_apb +period_ns=0.833", "+test=apb_cut_counts +period_ns=0.833", "+test=apb_release_status +period_ns=0.833", "+test=workload +period_ns=0.833"]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/acl_bank/settings.tcl", "sdc": ["constraints/acl_bank_func_1200.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
