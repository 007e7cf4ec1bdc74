// Fold of the bank returns into the per-context carry entries.
module acl_fold
  import acl_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,       // core reset S2, synchronous
  input  logic                                  scan_en,

  // BEAT METADATA AT E5
  input  logic                                  beat_valid_e5,
  input  logic                                  beat_first_e5,
  input  logic                                  beat_last_e5,
  input  logic [CTX_BITS-1:0]                   beat_ctx_e5,
  input  logic [NUM_BANKS-1:0]                  beat_enable_e5,
  input  logic [1:0]                            beat_window_e5,
  input  logic                                  beat_order_e5,
  input  logic [RULE_BITS-1:0]                  beat_rule_lo_e5,
  input  logic [RULE_BITS-1:0]                  beat_rule_hi_e5,
  input  logic                                  beat_nobank_e5,

  // BANK RETURNS
  input  logic [NUM_BANKS-1:0][RULES-1:0]       ret_vec,
  input  logic [NUM_BANKS-1:0][CHECK_BITS-1:0]  ret_chk,
  input  logic [NUM_BANKS-1:0]                  ret_sec,
  input  logic [NUM_BANKS-1:0]                  ret_ded,
  input  logic [NUM_BANKS-1:0]                  ret_rdb,

  // READBACK TO THE REGISTERS
  output logic                                  rdb_valid,
  output logic [WORD_BITS-1:0]                  rdb_data,
  output logic                                  rdb_sec,
  output logic                                  rdb_ded,

  // FINAL VECTOR AT E8
  output logic                                  final_valid_e8,
  output logic [RULES-1:0]                      final_vec_e8,
  output logic                                  final_err_e8,
  output logic [CTX_BITS-1:0]                   final_ctx_e8,
  output logic                                  final_order_e8
);

  // RULE RANGE AND WINDOW MASKS
  // The profile's rule range and window are turned into masks ahead of E6,
  // so E7 holds only the AND of the returns and one AND-OR. The keep mask
  // passes a bit in place and the move mask brings bit i+60 down to bit i.
  logic [RULES-1:0]      range_mask;
  logic [RULES-1:0]      keep_mask;
  logic [HALF_RULES-1:0] move_mask;

  always_comb begin
    for (int i = 0; i < RULES; i++) begin
      range_mask[i] = (RULE_BITS'(i) >= beat_rule_lo_e5) && (RULE_BITS'(i) <= beat_rule_hi_e5);
    end
  end

  always_comb begin
    case (beat_window_e5)
      WINDOW_LOW:  keep_mask = {{(RULES-HALF_RULES){1'b0}}, range_mask[HALF_RULES-1:0]};
      WINDOW_HIGH: keep_mask = '0;
      default:     keep_mask = range_mask;
    endcase
  end

  assign move_mask = (beat_window_e5 == WINDOW_HIGH) ? range_mask[RULES-1:HALF_RULES] : '0;

  // E6 RETURN AND METADATA REGISTERS
  logic [NUM_BANKS-1:0][RULES-1:0]      ret_vec_e6;
  logic [NUM_BANKS-1:0][CHECK_BITS-1:0] ret_chk_e6;
  logic [NUM_BANKS-1:0]                 ret_sec_e6;
  logic [NUM_BANKS-1:0]                 ret_ded_e6;
  logic [NUM_BANKS-1:0]                 ret_rdb_e6;
  logic                                 beat_valid_e6;
  logic                                 beat_first_e6;
  logic                                 beat_last_e6;
  logic [CTX_BITS-1:0]                  beat_ctx_e6;
  logic [NUM_BANKS-1:0]                 beat_enable_e6;
  logic                                 beat_order_e6;
  logic [RULES-1:0]                     beat_keep_mask_e6;
  logic [HALF_RULES-1:0]                beat_move_mask_e6;
  logic                                 beat_nobank_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_rdb_e6    <= '0;
      beat_valid_e6 <= 1'b0;
    end else begin
      ret_rdb_e6    <= ret_rdb;
      beat_valid_e6 <= beat_valid_e5;
    end
  end

  always_ff @(posedge clk) begin
    ret_vec_e6        <= ret_vec;
    ret_chk_e6        <= ret_chk;
    ret_sec_e6        <= ret_sec;
    ret_ded_e6        <= ret_ded;
    beat_first_e6     <= beat_first_e5;
    beat_last_e6      <= beat_last_e5;
    beat_ctx_e6       <= beat_ctx_e5;
    beat_enable_e6    <= beat_enable_e5;
    beat_order_e6     <= beat_order_e5;
    beat_keep_mask_e6 <= keep_mask;
    beat_move_mask_e6 <= move_mask;
    beat_nobank_e6    <= beat_nobank_e5;
  end

  // READBACK
  // A table operation is issued to one bank at a time, so at most one bank
  // returns read data in a cycle and the select is one-hot.
  always_comb begin
    rdb_data = '0;
    rdb_sec  = 1'b0;
    rdb_ded  = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rdb_data = rdb_data | ({WORD_BITS{ret_rdb_e6[b]}} & {ret_chk_e6[b], ret_vec_e6[b]});
      rdb_sec  = rdb_sec | (ret_rdb_e6[b] & ret_sec_e6[b]);
      rdb_ded  = rdb_ded | (ret_rdb_e6[b] & ret_ded_e6[b]);
    end
  end

  assign rdb_valid = |ret_rdb_e6;

  // AND OF THE ENABLED BANKS
  logic [RULES-1:0] beat_vec;
  logic             beat_err;

  always_comb begin
    beat_vec = '1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      beat_vec = beat_vec & (ret_vec_e6[b] | {RULES{!beat_enable_e6[b]}});
    end
  end

  assign beat_err = beat_nobank_e6 | (|(beat_enable_e6 & ret_ded_e6));

  // RULE RANGE AND WINDOW
  logic [RULES-1:0] window_vec;

  assign window_vec = (beat_vec & beat_keep_mask_e6)
                    | {{(RULES-HALF_RULES){1'b0}}, beat_vec[RULES-1:HALF_RULES] & beat_move_mask_e6};

  // E7 REGISTERS
  // The context is also registered decoded, so the carry read and write
  // selects come straight from flops.
  logic                beat_valid_e7;
  logic [CONTEXTS-1:0] beat_select_e7;
  logic                beat_first_e7;
  logic                beat_last_e7;
  logic [CTX_BITS-1:0] beat_ctx_e7;
  logic                beat_order_e7;
  logic [RULES-1:0]    beat_vec_e7;
  logic                beat_err_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_e7  <= 1'b0;
      beat_select_e7 <= '0;
    end else begin
      beat_valid_e7  <= beat_valid_e6;
      beat_select_e7 <= {CONTEXTS{beat_valid_e6}} & (CONTEXTS'(1) << beat_ctx_e6);
    end
  end

  always_ff @(posedge clk) begin
    beat_first_e7 <= beat_first_e6;
    beat_last_e7  <= beat_last_e6;
    beat_ctx_e7   <= beat_ctx_e6;
    beat_order_e7 <= beat_order_e6;
    beat_vec_e7   <= window_vec;
    beat_err_e7   <= beat_err;
  end

  // CARRY ENTRY READ
  logic [CONTEXTS-1:0][RULES-1:0] carry_vec;
  logic [CONTEXTS-1:0]            carry_open;
  logic [CONTEXTS-1:0]            carry_err;
  logic [RULES-1:0]               entry_vec;
  logic                           entry_open;
  logic                           entry_err;
  logic [RULES-1:0]               fold_vec;
  logic                           fold_err;

  always_comb begin
    entry_vec  = '0;
    entry_open = 1'b0;
    entry_err  = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      entry_vec  = entry_vec | ({RULES{beat_select_e7[c]}} & carry_vec[c]);
      entry_open = entry_open | (beat_select_e7[c] & carry_open[c]);
      entry_err  = entry_err | (beat_select_e7[c] & carry_err[c]);
    end
  end

  // AND INTO THE ENTRY
  assign fold_vec = beat_vec_e7 & (entry_vec | {RULES{beat_first_e7}});
  assign fold_err = beat_err_e7 | (!beat_first_e7 & (entry_err | !entry_open));

  // CARRY ENTRY WRITE
  // The vector is written only for a beat that leaves the entry open, so
  // single-beat packets never clock the entries.
  logic [CONTEXTS-1:0] entry_write;
  logic [CONTEXTS-1:0] entry_clk;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_entry
    assign entry_write[c] = beat_select_e7[c] && !beat_last_e7;

    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[c]),
      .test_en (scan_en),
      .gclk    (entry_clk[c])
    );

    logic [RULES-1:0] vector;

    always_ff @(posedge entry_clk[c]) begin
      vector <= fold_vec;
    end

    assign carry_vec[c] = vector;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_open[c] <= 1'b0;
        carry_err[c]  <= 1'b0;
      end else if (beat_select_e7[c]) begin
        carry_open[c] <= !beat_last_e7 && (beat_first_e7 || carry_open[c]);
        carry_err[c]  <= beat_err_e7 || (!beat_first_e7 && carry_err[c]);
      end
    end
  end

  // E8 FINAL VECTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_e8 <= 1'b0;
    end else begin
      final_valid_e8 <= beat_valid_e7 && beat_last_e7;
    end
  end

  always_ff @(posedge clk) begin
    final_vec_e8   <= fold_vec;
    final_err_e8   <= fold_err;
    final_ctx_e8   <= beat_ctx_e7;
    final_order_e8 <= beat_order_e7;
  end

endmodule
