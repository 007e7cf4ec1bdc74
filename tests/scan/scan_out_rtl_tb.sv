// The top's scan outputs in the RTL, in four states. The interface's Test ports section gives
// scan_out as 0 in the RTL, where the chains are not stitched yet. Every bit must read 0 at every
// clk and pclk edge, from the first on, through both resets and in both modes, with scan_in
// changing. The comparison is in four states, so an undriven chain output, which reads unknown
// in a four-state simulator, fails; a two-state simulator reads it as 0 and cannot show it.
// Ends with BENCH PASS, or BENCH FAIL after the first failures.
`timescale 1ns / 1ps

module scan_out_rtl_tb;

  localparam int  CHAINS    = 8 * 4 + 12;
  localparam real PERIOD_NS = 0.941;
  localparam real PCLK_NS   = 5.0;
  localparam int  REPORTED  = 8;             // failures printed before the rest are only counted

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        east_valid;
  logic        east_hit;
  logic        east_err;
  logic [6:0]  east_rule;
  logic [3:0]  east_ctx;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.713;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // DESIGN UNDER TEST
  bodrog_acl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHECK
  int edges = 0;
  int errors = 0;

  always @(negedge clk or negedge pclk) begin
    edges++;
    if (scan_out !== '0) begin
      errors++;
      if (errors <= REPORTED)
        $display("FAIL scan_out reads %b at %0.3f ns (scan_en %b, test_mode %b), where it is 0 in the RTL",
                 scan_out, $realtime, scan_en, test_mode);
    end
  end

  // STIMULUS
  task automatic clk_cycles(int n, bit shuffle);
    repeat (n) begin
      @(posedge clk);
      #0.1;
      if (shuffle)
        scan_in = {$urandom, $urandom};
    end
  endtask

  initial begin
    void'($urandom(1));
    // functional mode: both resets held, then released, with scan_in changing
    clk_cycles(40, 1'b1);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_cycles(200, 1'b1);
    // shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_cycles(200, 1'b1);
    // capture, then back to functional mode
    scan_en = 1'b0;
    clk_cycles(20, 1'b1);
    test_mode = 1'b0;
    scan_in = '0;
    clk_cycles(100, 1'b0);
    if (edges < 600)
      $display("FAIL only %0d edges checked", edges);
    if (errors > 0 || edges < 600)
      $display("BENCH FAIL: %0d of %0d edges with scan_out not 0", errors, edges);
    else begin
      $display("scan_out read 0 at all %0d edges", edges);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
