// Simulation model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word and the read port shows the old one. Unknown control or address on a
  // selected cycle may hit any row, so the whole array goes unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
