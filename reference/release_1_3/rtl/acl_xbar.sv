// Crossbar of the key lanes onto the bank request registers.
module acl_xbar
  import acl_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                                    clk,
  input  logic                                    rst_n,        // core reset S2, synchronous

  // E0 BEAT
  input  logic                                    beat_valid_e0,
  input  logic                                    beat_first_e0,
  input  logic                                    beat_last_e0,
  input  logic [CTX_BITS-1:0]                     beat_ctx_e0,
  input  logic [NUM_BANKS-1:0][LANES-1:0]         beat_lane_select_e0,  // one-hot
  input  logic [NUM_BANKS-1:0]                    beat_enable_e0,
  input  logic [1:0]                              beat_window_e0,
  input  logic                                    beat_order_e0,
  input  logic [RULE_BITS-1:0]                    beat_rule_lo_e0,
  input  logic [RULE_BITS-1:0]                    beat_rule_hi_e0,
  input  logic [KEY_BITS-1:0]                     beat_key_e0,

  // E1 BANK REQUESTS
  output logic [NUM_BANKS-1:0]                    req_valid_e1,
  output logic [NUM_BANKS-1:0][LANE_BITS-1:0]     req_key_e1,

  // E1 BEAT METADATA
  output logic                                    beat_valid_e1,
  output logic                                    beat_first_e1,
  output logic                                    beat_last_e1,
  output logic [CTX_BITS-1:0]                     beat_ctx_e1,
  output logic [NUM_BANKS-1:0]                    beat_enable_e1,
  output logic [1:0]                              beat_window_e1,
  output logic                                    beat_order_e1,
  output logic [RULE_BITS-1:0]                    beat_rule_lo_e1,
  output logic [RULE_BITS-1:0]                    beat_rule_hi_e1,
  output logic                                    beat_nobank_e1
);

  // LANE SELECT
  logic [LANES-1:0][LANE_BITS-1:0] key_lanes;
  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_key;

  assign key_lanes = beat_key_e0;

  always_comb begin
    bank_key = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_key[b] = bank_key[b] | ({LANE_BITS{beat_lane_select_e0[b][lane]}} & key_lanes[lane]);
      end
    end
  end

  // E1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_e1  <= '0;
      beat_valid_e1 <= 1'b0;
    end else begin
      req_valid_e1  <= {NUM_BANKS{beat_valid_e0}} & beat_enable_e0;
      beat_valid_e1 <= beat_valid_e0;
    end
  end

  always_ff @(posedge clk) begin
    req_key_e1      <= bank_key;
    beat_first_e1   <= beat_first_e0;
    beat_last_e1    <= beat_last_e0;
    beat_ctx_e1     <= beat_ctx_e0;
    beat_enable_e1  <= beat_enable_e0;
    beat_window_e1  <= beat_window_e0;
    beat_order_e1   <= beat_order_e0;
    beat_rule_lo_e1 <= beat_rule_lo_e0;
    beat_rule_hi_e1 <= beat_rule_hi_e0;
    beat_nobank_e1  <= beat_enable_e0 == '0;
  end

endmodule
