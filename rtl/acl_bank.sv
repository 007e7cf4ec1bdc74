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

  // RESET REGISTER
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // E2 INPUT REGISTERS
  logic                   req_valid_e2;
  logic [LANE_BITS-1:0]   req_key_e2;
  logic                   mnt_valid_e2;
  logic [1:0]             mnt_op_e2;
  logic [2:0]             mnt_sram_e2;
  logic [ROW_BITS-1:0]    mnt_row_e2;
  logic [WORD_BITS-1:0]   mnt_wdata_e2;
  logic                   cnt_take_e2;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      req_valid_e2 <= 1'b0;
      mnt_valid_e2 <= 1'b0;
      cnt_take_e2  <= 1'b0;
    end else begin
      req_valid_e2 <= req_valid;
      mnt_valid_e2 <= mnt_valid;
      cnt_take_e2  <= cnt_take;
    end
  end

  always_ff @(posedge clk) begin
    req_key_e2   <= req_key;
    mnt_op_e2    <= mnt_op;
    mnt_sram_e2  <= mnt_sram;
    mnt_row_e2   <= mnt_row;
    mnt_wdata_e2 <= mnt_wdata;
  end

  // SRAM SELECTION
  // A lookup uses every SRAM, so a table operation that meets one is dropped.
  logic                            table_e2;
  logic [SRAMS-1:0]                target_e2;
  logic [SRAMS-1:0]                sram_ce;
  logic [SRAMS-1:0]                sram_we;
  logic [SRAMS-1:0][ROW_BITS-1:0]  sram_addr;

  assign table_e2 = mnt_valid_e2 & !req_valid_e2;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      target_e2[sram] = table_e2 & (mnt_sram_e2 == 3'(sram));
      sram_ce[sram]   = req_valid_e2 | target_e2[sram];
      sram_we[sram]   = target_e2[sram] & mnt_op_e2[1];
      sram_addr[sram] = req_valid_e2 ? req_key_e2[sram*ROW_BITS +: ROW_BITS] : mnt_row_e2;
    end
  end

  // E3 SRAM READ
  logic [SRAMS-1:0][WORD_BITS-1:0] word_e3;
  logic                            lookup_e3;
  logic [SRAMS-1:0]                read_select_e3;
  logic                            raw_e3;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    acl_sram u_sram (
      .clk  (clk),
      .ce   (sram_ce[sram]),
      .we   (sram_we[sram]),
      .addr (sram_addr[sram]),
      .wdata(mnt_wdata_e2),
      .rdata(word_e3[sram])
    );
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      lookup_e3      <= 1'b0;
      read_select_e3 <= '0;
    end else begin
      lookup_e3      <= req_valid_e2;
      read_select_e3 <= target_e2 & {SRAMS{!mnt_op_e2[1]}};
    end
  end

  always_ff @(posedge clk) begin
    raw_e3 <= table_e2 & mnt_op_e2[0];
  end

  // E4 PAIR COLUMNS
  // Pair p holds SRAMs 2p and 2p+1 and sits in the logic column between them.
  localparam int PAIRS = SRAMS / 2;

  logic [PAIRS-1:0][RULES-1:0]      pair_vec_e4;
  logic [PAIRS-1:0][CHECK_BITS-1:0] pair_check_e4;
  logic [PAIRS-1:0]                 pair_sec_e4;
  logic [PAIRS-1:0]                 pair_ded_e4;
  logic                             lookup_e4;
  logic                             read_e4;
  logic                             row_read_e4;   // corrected row read, counted like a lookup

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    acl_bank_pair u_pair (
      .clk           (clk),
      .rst_n         (bank_rst_n),
      .word_a        (word_e3[2*pair]),
      .word_b        (word_e3[2*pair+1]),
      .lookup_e3     (lookup_e3),
      .raw_e3        (raw_e3),
      .read_select_e3(read_select_e3[2*pair +: 2]),
      .pair_vec      (pair_vec_e4[pair]),
      .pair_check    (pair_check_e4[pair]),
      .pair_sec      (pair_sec_e4[pair]),
      .pair_ded      (pair_ded_e4[pair])
    );
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      lookup_e4   <= 1'b0;
      read_e4     <= 1'b0;
      row_read_e4 <= 1'b0;
    end else begin
      lookup_e4   <= lookup_e3;
      read_e4     <= |read_select_e3;
      row_read_e4 <= |read_select_e3 & !raw_e3;
    end
  end

  // E5 VECTOR AND READ DATA
  // Only the pair holding the word read drives its bus on a read, so the buses are ORed. The west
  // pairs and the east pairs are merged apart first, so that one bus of each half crosses the
  // middle of the bank.
  logic [1:0][RULES-1:0]      half_vec_e4;
  logic [1:0][CHECK_BITS-1:0] half_check_e4;
  logic [1:0]                 half_sec_e4;
  logic [1:0]                 half_ded_e4;
  logic [RULES-1:0]           bank_vec_e4;
  logic [CHECK_BITS-1:0]      check_e4;
  logic                       any_sec_e4;
  logic                       any_ded_e4;

  for (genvar half = 0; half < 2; half++) begin : g_half
    acl_bank_merge u_merge (
      .lookup (lookup_e4),
      .vec_a  (pair_vec_e4[2*half]),
      .vec_b  (pair_vec_e4[2*half+1]),
      .check_a(pair_check_e4[2*half]),
      .check_b(pair_check_e4[2*half+1]),
      .sec_a  (pair_sec_e4[2*half]),
      .sec_b  (pair_sec_e4[2*half+1]),
      .ded_a  (pair_ded_e4[2*half]),
      .ded_b  (pair_ded_e4[2*half+1]),
      .vec    (half_vec_e4[half]),
      .check  (half_check_e4[half]),
      .sec    (half_sec_e4[half]),
      .ded    (half_ded_e4[half])
    );
  end

  acl_bank_merge u_merge (
    .lookup (lookup_e4),
    .vec_a  (half_vec_e4[0]),
    .vec_b  (half_vec_e4[1]),
    .check_a(half_check_e4[0]),
    .check_b(half_check_e4[1]),
    .sec_a  (half_sec_e4[0]),
    .sec_b  (half_sec_e4[1]),
    .ded_a  (half_ded_e4[0]),
    .ded_b  (half_ded_e4[1]),
    .vec    (bank_vec_e4),
    .check  (check_e4),
    .sec    (any_sec_e4),
    .ded    (any_ded_e4)
  );

  always_ff @(posedge clk) begin
    ret_vec <= lookup_e4 ? (bank_vec_e4 & {RULES{!any_ded_e4}}) : bank_vec_e4;
    ret_chk <= check_e4;
    ret_sec <= any_sec_e4;
    ret_ded <= any_ded_e4;
    ret_rdb <= read_e4;
  end

  // ERROR COUNTERS
  // A count stops at all ones. The snapshot takes the count with the increment of its own cycle, and
  // the counter restarts from zero. A row read that finds a double error counts like a lookup, so a
  // scrub leaves a count; raw reads plant and inspect errors and are not counted.
  logic [COUNT_BITS-1:0] sec_count;
  logic [COUNT_BITS-1:0] ded_count;
  logic [COUNT_BITS-1:0] sec_total;
  logic [COUNT_BITS-1:0] ded_total;
  logic                  sec_step;
  logic                  ded_step;

  assign sec_step  = lookup_e4 & any_sec_e4 & !(&sec_count);
  assign ded_step  = (lookup_e4 | row_read_e4) & any_ded_e4 & !(&ded_count);
  assign sec_total = sec_count + COUNT_BITS'(sec_step);
  assign ded_total = ded_count + COUNT_BITS'(ded_step);

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      sec_count <= '0;
      ded_count <= '0;
      cnt_sec   <= '0;
      cnt_ded   <= '0;
    end else if (cnt_take_e2) begin
      sec_count <= '0;
      ded_count <= '0;
      cnt_sec   <= sec_total;
      cnt_ded   <= ded_total;
    end else begin
      sec_count <= sec_total;
      ded_count <= ded_total;
    end
  end

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
