// Multi-pass ACL and longest-prefix classifier: ingress, crossbar, table banks, fold, combiner and APB registers.
module bodrog_acl
  import acl_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  // CLOCKS AND RESETS
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // WEST: KEY BEATS FROM THE PARSER
  input  logic                     west_valid,
  input  logic                     west_first,
  input  logic                     west_last,
  input  logic [CTX_BITS-1:0]      west_ctx,
  input  logic [PROFILE_BITS-1:0]  west_profile,
  input  logic [KEY_BITS-1:0]      west_key,

  // EAST: RESULTS
  output logic                     east_valid,
  output logic                     east_hit,
  output logic                     east_err,
  output logic [RULE_BITS-1:0]     east_rule,
  output logic [CTX_BITS-1:0]      east_ctx,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [NUM_BANKS*BANK_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [NUM_BANKS*BANK_CHAINS+TOP_CHAINS-1:0] scan_out
);

endmodule
