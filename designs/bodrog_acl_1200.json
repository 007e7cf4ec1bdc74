{
  "top": "bodrog_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_ecc_enc.sv",
    "rtl/acl_ecc_dec.sv",
    "rtl/acl_bank_pair.sv",
    "rtl/acl_bank_merge.sv",
    "rtl/acl_sram.sv",
    "rtl/acl_bank.sv",
    "rtl/acl_ingress.sv",
    "rtl/acl_xbar.sv",
    "rtl/acl_fold.sv",
    "rtl/acl_combiner.sv",
    "rtl/acl_regs.sv",
    "rtl/acl_apb_bridge.sv",
    "rtl/bodrog_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "acl_tb",
    "files": ["model/acl_model.sv", "tb/acl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke +period_ns=0.833", "+test=banks +period_ns=0.833", "+test=multipass +period_ns=0.833", "+test=ecc +period_ns=0.833", "+test=maint +period_ns=0.833", "+test=apb +period_ns=0.833", "+test=rules +period_ns=0.833", "+test=resets +period_ns=0.833", "+test=resets_apb +period_ns=0.833", "+test=apb_cut_counts +period_ns=0.833", "+test=apb_release_status +period_ns=0.833", "+test=workload +period_ns=0.833"]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.sv",
  "macros": ["fakeram_256x128", "acl_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/bodrog_acl_func_1200.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
