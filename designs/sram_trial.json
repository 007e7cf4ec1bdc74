{
  "top": "sram_trial",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_ecc_dec.sv",
    "rtl/acl_bank_pair.sv",
    "rtl/acl_sram.sv",
    "flow/sram_trial/sram_trial.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/sram_trial/settings.tcl", "sdc": ["flow/sram_trial/sram_trial.sdc"]}
}
