// Table bank: eight SRAM lookups of one key lane, corrected and ANDed into one match vector.
module acl_bank
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,       // synchronous, already synchronized by the top

  // LOOKUP REQUEST
  input  logic                    req_valid,
  input  logic [LANE_BITS-1:0]    req_key,

  // MAINTENANCE
  input  logic                    mnt_valid,
  input  logic [1:0]              mnt_op,
  input  logic [2:0]              mnt_sram,
  input  logic [ROW_BITS-1:0]     mnt_row,
  input  logic [WORD_BITS-1:0]    mnt_wdata,

  // RETURN
  output logic [RULES-1:0]        ret_vec,
  output logic [CHECK_BITS-1:0]   ret_chk,
  output logic                    ret_sec,
  output logic                    ret_ded,
  output logic                    ret_rdb,

  // ERROR COUNTERS
  input  logic                    cnt_take,
  output logic [COUNT_BITS-1:0]   cnt_sec,
  output logic [COUNT_BITS-1:0]   cnt_ded,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out
);

endmodule
