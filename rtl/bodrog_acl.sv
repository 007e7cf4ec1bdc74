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

  // CORE RESET
  // The synchronized reset passes two more stages: S1 drives every bank,
  // which registers it once more, and S2 drives the top's own registers, so
  // the flops of both levels leave reset on the same edge. Each bank has its
  // own S1 copy, so no single flop drives all eight across the die.
  logic                 core_rst_n_sync;
  logic                 core_rst_n_pipe;
  logic                 core_rst_n_s1;
  logic                 core_rst_n_s2;
  logic [NUM_BANKS-1:0] bank_rst_n_s1;
  logic                 east_err_next;   // combiner to STATUS.err_seen

  acl_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  acl_sync u_core_reset_pipe (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (core_rst_n_pipe)
  );

  always_ff @(posedge clk) begin
    core_rst_n_s1 <= core_rst_n_pipe;
    core_rst_n_s2 <= core_rst_n_s1;
    bank_rst_n_s1 <= {NUM_BANKS{core_rst_n_pipe}};
  end

  // APB BRIDGE AND REGISTERS
  logic                                   reg_req;
  logic                                   reg_write;
  logic [APB_ADDR_BITS-1:0]               reg_addr;
  logic [APB_DATA_BITS-1:0]               reg_wdata;
  logic                                   reg_done;
  logic [APB_DATA_BITS-1:0]               reg_rdata;
  logic                                   reg_err;
  map_t [PROFILES-1:0]                    live_map;
  logic [NUM_BANKS-1:0]                   slot_free;
  logic [NUM_BANKS-1:0]                   mnt_valid_e1;
  logic [1:0]                             mnt_op_e1;
  logic [2:0]                             mnt_sram_e1;
  logic [ROW_BITS-1:0]                    mnt_row_e1;
  logic [WORD_BITS-1:0]                   mnt_wdata_e1;
  logic                                   rdb_valid;
  logic [WORD_BITS-1:0]                   rdb_data;
  logic                                   rdb_sec;
  logic                                   rdb_ded;
  logic [NUM_BANKS-1:0]                   cnt_take;
  logic [NUM_BANKS-1:0][COUNT_BITS-1:0]   cnt_sec;
  logic [NUM_BANKS-1:0][COUNT_BITS-1:0]   cnt_ded;

  acl_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .clk         (clk),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_rst_n  (core_rst_n_s2),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  acl_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk       (clk),
    .rst_n     (core_rst_n_s2),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .live_map  (live_map),
    .slot_free (slot_free),
    .mnt_valid (mnt_valid_e1),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .rdb_valid (rdb_valid),
    .rdb_data  (rdb_data),
    .rdb_sec   (rdb_sec),
    .rdb_ded   (rdb_ded),
    .cnt_take  (cnt_take),
    .cnt_sec   (cnt_sec),
    .cnt_ded   (cnt_ded),
    .east_err_next (east_err_next)
  );

  // E0 INGRESS
  logic                                    beat_valid_e0;
  logic                                    beat_first_e0;
  logic                                    beat_last_e0;
  logic [CTX_BITS-1:0]                     beat_ctx_e0;
  logic [NUM_BANKS-1:0][LANES-1:0]         beat_lane_select_e0;
  logic [NUM_BANKS-1:0]                    beat_enable_e0;
  logic [1:0]                              beat_window_e0;
  logic                                    beat_order_e0;
  logic [RULE_BITS-1:0]                    beat_rule_lo_e0;
  logic [RULE_BITS-1:0]                    beat_rule_hi_e0;
  logic [KEY_BITS-1:0]                     beat_key_e0;

  acl_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n_s2),
    .west_valid          (west_valid),
    .west_first          (west_first),
    .west_last           (west_last),
    .west_ctx            (west_ctx),
    .west_profile        (west_profile),
    .west_key            (west_key),
    .live_map            (live_map),
    .beat_valid_e0       (beat_valid_e0),
    .beat_first_e0       (beat_first_e0),
    .beat_last_e0        (beat_last_e0),
    .beat_ctx_e0         (beat_ctx_e0),
    .beat_lane_select_e0 (beat_lane_select_e0),
    .beat_enable_e0      (beat_enable_e0),
    .beat_window_e0      (beat_window_e0),
    .beat_order_e0       (beat_order_e0),
    .beat_rule_lo_e0     (beat_rule_lo_e0),
    .beat_rule_hi_e0     (beat_rule_hi_e0),
    .beat_key_e0         (beat_key_e0),
    .slot_free           (slot_free)
  );

  // E1 CROSSBAR
  logic [NUM_BANKS-1:0]                    req_valid_e1;
  logic [NUM_BANKS-1:0][LANE_BITS-1:0]     req_key_e1;
  logic                                    beat_valid_e1;
  logic                                    beat_first_e1;
  logic                                    beat_last_e1;
  logic [CTX_BITS-1:0]                     beat_ctx_e1;
  logic [NUM_BANKS-1:0]                    beat_enable_e1;
  logic [1:0]                              beat_window_e1;
  logic                                    beat_order_e1;
  logic [RULE_BITS-1:0]                    beat_rule_lo_e1;
  logic [RULE_BITS-1:0]                    beat_rule_hi_e1;
  logic                                    beat_nobank_e1;

  acl_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n_s2),
    .beat_valid_e0       (beat_valid_e0),
    .beat_first_e0       (beat_first_e0),
    .beat_last_e0        (beat_last_e0),
    .beat_ctx_e0         (beat_ctx_e0),
    .beat_lane_select_e0 (beat_lane_select_e0),
    .beat_enable_e0      (beat_enable_e0),
    .beat_window_e0      (beat_window_e0),
    .beat_order_e0       (beat_order_e0),
    .beat_rule_lo_e0     (beat_rule_lo_e0),
    .beat_rule_hi_e0     (beat_rule_hi_e0),
    .beat_key_e0         (beat_key_e0),
    .req_valid_e1        (req_valid_e1),
    .req_key_e1          (req_key_e1),
    .beat_valid_e1       (beat_valid_e1),
    .beat_first_e1       (beat_first_e1),
    .beat_last_e1        (beat_last_e1),
    .beat_ctx_e1         (beat_ctx_e1),
    .beat_enable_e1      (beat_enable_e1),
    .beat_window_e1      (beat_window_e1),
    .beat_order_e1       (beat_order_e1),
    .beat_rule_lo_e1     (beat_rule_lo_e1),
    .beat_rule_hi_e1     (beat_rule_hi_e1),
    .beat_nobank_e1      (beat_nobank_e1)
  );

  // METADATA PIPELINE E2 TO E5
  // The beat's metadata keeps pace with its requests through the banks, so
  // the fold pairs each return with its beat by cycle.
  localparam int META_BITS = NUM_BANKS + 2 * RULE_BITS + CTX_BITS + 6;

  logic [META_BITS-1:0] beat_meta_e1;
  logic [META_BITS-1:0] beat_meta_e2;
  logic [META_BITS-1:0] beat_meta_e3;
  logic [META_BITS-1:0] beat_meta_e4;
  logic [META_BITS-1:0] beat_meta_e5;
  logic                 beat_valid_e2;
  logic                 beat_valid_e3;
  logic                 beat_valid_e4;
  logic                 beat_valid_e5;
  logic                 beat_first_e5;
  logic                 beat_last_e5;
  logic [CTX_BITS-1:0]  beat_ctx_e5;
  logic [NUM_BANKS-1:0] beat_enable_e5;
  logic [1:0]           beat_window_e5;
  logic                 beat_order_e5;
  logic [RULE_BITS-1:0] beat_rule_lo_e5;
  logic [RULE_BITS-1:0] beat_rule_hi_e5;
  logic                 beat_nobank_e5;

  assign beat_meta_e1 = {beat_first_e1, beat_last_e1, beat_ctx_e1, beat_enable_e1, beat_window_e1,
                         beat_order_e1, beat_rule_lo_e1, beat_rule_hi_e1, beat_nobank_e1};

  always_ff @(posedge clk) begin
    if (!core_rst_n_s2) begin
      beat_valid_e2 <= 1'b0;
      beat_valid_e3 <= 1'b0;
      beat_valid_e4 <= 1'b0;
      beat_valid_e5 <= 1'b0;
    end else begin
      beat_valid_e2 <= beat_valid_e1;
      beat_valid_e3 <= beat_valid_e2;
      beat_valid_e4 <= beat_valid_e3;
      beat_valid_e5 <= beat_valid_e4;
    end
  end

  always_ff @(posedge clk) begin
    beat_meta_e2 <= beat_meta_e1;
    beat_meta_e3 <= beat_meta_e2;
    beat_meta_e4 <= beat_meta_e3;
    beat_meta_e5 <= beat_meta_e4;
  end

  assign {beat_first_e5, beat_last_e5, beat_ctx_e5, beat_enable_e5, beat_window_e5,
          beat_order_e5, beat_rule_lo_e5, beat_rule_hi_e5, beat_nobank_e5} = beat_meta_e5;

  // TABLE BANKS
  logic [NUM_BANKS-1:0][RULES-1:0]      ret_vec;
  logic [NUM_BANKS-1:0][CHECK_BITS-1:0] ret_chk;
  logic [NUM_BANKS-1:0]                 ret_sec;
  logic [NUM_BANKS-1:0]                 ret_ded;
  logic [NUM_BANKS-1:0]                 ret_rdb;

  acl_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[0]),
    .req_valid (req_valid_e1[0]),
    .req_key   (req_key_e1[0]),
    .mnt_valid (mnt_valid_e1[0]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[0]),
    .ret_chk   (ret_chk[0]),
    .ret_sec   (ret_sec[0]),
    .ret_ded   (ret_ded[0]),
    .ret_rdb   (ret_rdb[0]),
    .cnt_take  (cnt_take[0]),
    .cnt_sec   (cnt_sec[0]),
    .cnt_ded   (cnt_ded[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  acl_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[1]),
    .req_valid (req_valid_e1[1]),
    .req_key   (req_key_e1[1]),
    .mnt_valid (mnt_valid_e1[1]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[1]),
    .ret_chk   (ret_chk[1]),
    .ret_sec   (ret_sec[1]),
    .ret_ded   (ret_ded[1]),
    .ret_rdb   (ret_rdb[1]),
    .cnt_take  (cnt_take[1]),
    .cnt_sec   (cnt_sec[1]),
    .cnt_ded   (cnt_ded[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  acl_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[2]),
    .req_valid (req_valid_e1[2]),
    .req_key   (req_key_e1[2]),
    .mnt_valid (mnt_valid_e1[2]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[2]),
    .ret_chk   (ret_chk[2]),
    .ret_sec   (ret_sec[2]),
    .ret_ded   (ret_ded[2]),
    .ret_rdb   (ret_rdb[2]),
    .cnt_take  (cnt_take[2]),
    .cnt_sec   (cnt_sec[2]),
    .cnt_ded   (cnt_ded[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  acl_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[3]),
    .req_valid (req_valid_e1[3]),
    .req_key   (req_key_e1[3]),
    .mnt_valid (mnt_valid_e1[3]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[3]),
    .ret_chk   (ret_chk[3]),
    .ret_sec   (ret_sec[3]),
    .ret_ded   (ret_ded[3]),
    .ret_rdb   (ret_rdb[3]),
    .cnt_take  (cnt_take[3]),
    .cnt_sec   (cnt_sec[3]),
    .cnt_ded   (cnt_ded[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  acl_bank u_bank4 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[4]),
    .req_valid (req_valid_e1[4]),
    .req_key   (req_key_e1[4]),
    .mnt_valid (mnt_valid_e1[4]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[4]),
    .ret_chk   (ret_chk[4]),
    .ret_sec   (ret_sec[4]),
    .ret_ded   (ret_ded[4]),
    .ret_rdb   (ret_rdb[4]),
    .cnt_take  (cnt_take[4]),
    .cnt_sec   (cnt_sec[4]),
    .cnt_ded   (cnt_ded[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  acl_bank u_bank5 (
    .clk       (clk),
    .rst_n     (bank_rst_n_s1[5]),
    .req_valid (req_valid_e1[5]),
    .req_key   (req_key_e1[5]),
    .mnt_valid (mnt_valid_e1[5]),
    .mnt_op    (mnt_op_e1),
    .mnt_sram  (mnt_sram_e1),
    .mnt_row   (mnt_row_e1),
    .mnt_wdata (mnt_wdata_e1),
    .ret_vec   (ret_vec[5]),
    .ret_chk   (ret_chk[5]),
    .ret_sec   (ret_sec[5]),
    .ret_ded   (ret_ded[5]),
    .ret_rdb   (ret_rdb[5]),
    .cnt_take  (cnt_take[5]),
    .cnt_sec   (cnt_sec[5]),
    .cnt_ded   (cnt_ded[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  if (NUM_BANKS > 6) begin : g_bank6
    acl_bank u_bank6 (
      .clk       (clk),
      .rst_n     (bank_rst_n_s1[6]),
      .req_valid (req_valid_e1[6]),
      .req_key   (req_key_e1[6]),
      .mnt_valid (mnt_valid_e1[6]),
      .mnt_op    (mnt_op_e1),
      .mnt_sram  (mnt_sram_e1),
      .mnt_row   (mnt_row_e1),
      .mnt_wdata (mnt_wdata_e1),
      .ret_vec   (ret_vec[6]),
      .ret_chk   (ret_chk[6]),
      .ret_sec   (ret_sec[6]),
      .ret_ded   (ret_ded[6]),
      .ret_rdb   (ret_rdb[6]),
      .cnt_take  (cnt_take[6]),
      .cnt_sec   (cnt_sec[6]),
      .cnt_ded   (cnt_ded[6]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[27:24]),
      .scan_out  (scan_out[27:24])
    );
  end

  if (NUM_BANKS > 7) begin : g_bank7
    acl_bank u_bank7 (
      .clk       (clk),
      .rst_n     (bank_rst_n_s1[7]),
      .req_valid (req_valid_e1[7]),
      .req_key   (req_key_e1[7]),
      .mnt_valid (mnt_valid_e1[7]),
      .mnt_op    (mnt_op_e1),
      .mnt_sram  (mnt_sram_e1),
      .mnt_row   (mnt_row_e1),
      .mnt_wdata (mnt_wdata_e1),
      .ret_vec   (ret_vec[7]),
      .ret_chk   (ret_chk[7]),
      .ret_sec   (ret_sec[7]),
      .ret_ded   (ret_ded[7]),
      .ret_rdb   (ret_rdb[7]),
      .cnt_take  (cnt_take[7]),
      .cnt_sec   (cnt_sec[7]),
      .cnt_ded   (cnt_ded[7]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[31:28]),
      .scan_out  (scan_out[31:28])
    );
  end

  // E6 TO E8 FOLD
  logic                 final_valid_e8;
  logic [RULES-1:0]     final_vec_e8;
  logic                 final_err_e8;
  logic [CTX_BITS-1:0]  final_ctx_e8;
  logic                 final_order_e8;

  acl_fold #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fold (
    .clk             (clk),
    .rst_n           (core_rst_n_s2),
    .scan_en         (scan_en),
    .beat_valid_e5   (beat_valid_e5),
    .beat_first_e5   (beat_first_e5),
    .beat_last_e5    (beat_last_e5),
    .beat_ctx_e5     (beat_ctx_e5),
    .beat_enable_e5  (beat_enable_e5),
    .beat_window_e5  (beat_window_e5),
    .beat_order_e5   (beat_order_e5),
    .beat_rule_lo_e5 (beat_rule_lo_e5),
    .beat_rule_hi_e5 (beat_rule_hi_e5),
    .beat_nobank_e5  (beat_nobank_e5),
    .ret_vec         (ret_vec),
    .ret_chk         (ret_chk),
    .ret_sec         (ret_sec),
    .ret_ded         (ret_ded),
    .ret_rdb         (ret_rdb),
    .rdb_valid       (rdb_valid),
    .rdb_data        (rdb_data),
    .rdb_sec         (rdb_sec),
    .rdb_ded         (rdb_ded),
    .final_valid_e8  (final_valid_e8),
    .final_vec_e8    (final_vec_e8),
    .final_err_e8    (final_err_e8),
    .final_ctx_e8    (final_ctx_e8),
    .final_order_e8  (final_order_e8)
  );

  // E9 AND E10 COMBINER
  acl_combiner u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n_s2),
    .final_valid_e8 (final_valid_e8),
    .final_vec_e8   (final_vec_e8),
    .final_err_e8   (final_err_e8),
    .final_ctx_e8   (final_ctx_e8),
    .final_order_e8 (final_order_e8),
    .east_valid     (east_valid),
    .east_hit       (east_hit),
    .east_err       (east_err),
    .east_rule      (east_rule),
    .east_ctx       (east_ctx),
    .east_err_next  (east_err_next)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout.
  assign scan_out[NUM_BANKS*BANK_CHAINS +: TOP_CHAINS] = '0;

endmodule
