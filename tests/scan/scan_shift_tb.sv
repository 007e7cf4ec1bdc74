// Scan shift of every chain of one level's final netlist, at 100 MHz with scan_en and test_mode high.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;                 // extra bits past the longest chain

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // DESIGN UNDER TEST
`ifdef SCAN_LEVEL_BODROG_ACL
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        east_valid;
  logic        east_hit;
  logic        east_err;
  logic [6:0]  east_rule;
  logic [3:0]  east_ctx;

  bodrog_acl dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (clk),
    .presetn      (1'b1),
    .west_valid   (1'b0),
    .west_first   (1'b0),
    .west_last    (1'b0),
    .west_ctx     (4'd0),
    .west_profile (3'd0),
    .west_key     (512'd0),
    .east_valid   (east_valid),
    .east_hit     (east_hit),
    .east_err     (east_err),
    .east_rule    (east_rule),
    .east_ctx     (east_ctx),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  logic [119:0] ret_vec;
  logic [7:0]   ret_chk;
  logic         ret_sec;
  logic         ret_ded;
  logic         ret_rdb;
  logic [15:0]  cnt_sec;
  logic [15:0]  cnt_ded;

  acl_bank dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .req_valid (1'b0),
    .req_key   (64'd0),
    .mnt_valid (1'b0),
    .mnt_op    (2'd0),
    .mnt_sram  (3'd0),
    .mnt_row   (8'd0),
    .mnt_wdata (128'd0),
    .ret_vec   (ret_vec),
    .ret_chk   (ret_chk),
    .ret_sec   (ret_sec),
    .ret_ded   (ret_ded),
    .ret_rdb   (ret_rdb),
    .cnt_take  (1'b0),
    .cnt_sec   (cnt_sec),
    .cnt_ded   (cnt_ded),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // A 31-bit LFSR for each chain, from its own seed, so that no two chains carry the same bits. A
  // second copy of each starts once the chain is full and gives the bit expected at its output.
  function automatic logic [30:0] step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int longest;
  int cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [30:0] state [CHAINS];
  logic [30:0] expected_state [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      state[chain] = 31'h1234567 + 31'(chain * 7919);
      expected_state[chain] = state[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;

    // SHIFT
    // scan_out is sampled and scan_in changed at the falling edge, half a cycle from the capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          expected_state[chain] = step(expected_state[chain]);
          expected = expected_state[chain][0] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        state[chain] = step(state[chain]);
        scan_in[chain] = state[chain][0];
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "upright", checked[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || checked[chain] < CHAIN_LENGTH[chain])
          failed++;
      end
      if (failed != 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
