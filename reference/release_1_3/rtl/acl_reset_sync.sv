// Reset synchronizer: asynchronous assertion, release on the second clk edge.
module acl_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset comes straight from its pin, so scan controls it.
  assign rst_n = test_mode ? arst_n : second_stage;

endmodule
