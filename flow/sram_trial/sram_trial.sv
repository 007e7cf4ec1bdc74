// Layout trial of turned SRAMs: two facing pairs around one channel, every SRAM pin in use.
module sram_trial
  import acl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       din,
  output logic [7:0] sig_w,
  output logic [7:0] sig_e
);

  // Each SRAM has its own address counter, enables and write-data ring, so that every wire to
  // its pins stays local and all 267 signal pins are used.
  logic [3:0][ROW_BITS-1:0]  addr_q;
  logic [3:0]                ce_q;
  logic [3:0]                we_q;
  logic [3:0][WORD_BITS-1:0] wdata_q;
  logic [3:0][WORD_BITS-1:0] word;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        addr_q[s] <= ROW_BITS'(s);
        ce_q[s]   <= 1'b0;
        we_q[s]   <= 1'b0;
      end else begin
        addr_q[s] <= addr_q[s] + ROW_BITS'(1 + s);
        ce_q[s]   <= ~ce_q[s] | din;
        we_q[s]   <= addr_q[s][0] ^ din;
      end
      wdata_q[s] <= {wdata_q[s][WORD_BITS-2:0], wdata_q[s][WORD_BITS-1] ^ din};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_sram
    acl_sram u_sram (
      .clk  (clk),
      .ce   (ce_q[s]),
      .we   (we_q[s]),
      .addr (addr_q[s]),
      .wdata(wdata_q[s]),
      .rdata(word[s])
    );
  end

  // Pair 0 (west) is SRAMs 0 and 1, pair 1 (east) SRAMs 2 and 3, each decoded and ANDed as in
  // the bank; each pair's result is folded into eight signature bits.
  logic [1:0][RULES-1:0]      pair_vec;
  logic [1:0][CHECK_BITS-1:0] pair_check;
  logic [1:0]                 pair_sec;
  logic [1:0]                 pair_ded;
  logic [1:0][7:0]            fold;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    acl_bank_pair u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .word_a        (word[2*p]),
      .word_b        (word[2*p+1]),
      .lookup_e3     (din),
      .raw_e3        (1'b0),
      .read_select_e3(addr_q[p][1:0]),
      .pair_vec      (pair_vec[p]),
      .pair_check    (pair_check[p]),
      .pair_sec      (pair_sec[p]),
      .pair_ded      (pair_ded[p])
    );

    always_comb begin
      fold[p] = pair_check[p] ^ {6'b0, pair_sec[p], pair_ded[p]};
      for (int i = 0; i < RULES; i++) begin
        fold[p][i % 8] ^= pair_vec[p][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    sig_w <= fold[0];
    sig_e <= fold[1];
  end

endmodule
