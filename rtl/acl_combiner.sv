// Priority encoder of the final vector and the east result registers.
module acl_combiner
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,        // core reset S2, synchronous

  // FINAL VECTOR AT E8
  input  logic                 final_valid_e8,
  input  logic [RULES-1:0]     final_vec_e8,
  input  logic                 final_err_e8,
  input  logic [CTX_BITS-1:0]  final_ctx_e8,
  input  logic                 final_order_e8,

  // EAST
  output logic                 east_valid,
  output logic                 east_hit,
  output logic                 east_err,
  output logic [RULE_BITS-1:0] east_rule,
  output logic [CTX_BITS-1:0]  east_ctx,
  output logic                 east_err_next  // east_err at the next edge
);

  localparam int LEAVES = 2 ** RULE_BITS;

  // PRIORITY ENCODERS
  // Two binary trees over the vector padded to 128 bits share the OR of each
  // node. One passes on the lower child's index whenever that child has a set
  // bit, the other the upper child's, and the order picks between their roots
  // so that it stays off the long path.
  logic [RULE_BITS:0][LEAVES-1:0]                 node_any;
  logic [RULE_BITS:0][LEAVES-1:0][RULE_BITS-1:0]  node_lowest;
  logic [RULE_BITS:0][LEAVES-1:0][RULE_BITS-1:0]  node_highest;

  always_comb begin
    node_any     = '0;
    node_lowest  = '0;
    node_highest = '0;
    node_any[0]  = LEAVES'(final_vec_e8);
    for (int level = 1; level <= RULE_BITS; level++) begin
      for (int n = 0; n < (LEAVES >> level); n++) begin
        node_any[level][n] = node_any[level-1][2*n] | node_any[level-1][2*n+1];
        if (node_any[level-1][2*n]) begin
          node_lowest[level][n] = node_lowest[level-1][2*n];
        end else begin
          node_lowest[level][n] = node_lowest[level-1][2*n+1];
          node_lowest[level][n][level-1] = 1'b1;
        end
        if (node_any[level-1][2*n+1]) begin
          node_highest[level][n] = node_highest[level-1][2*n+1];
          node_highest[level][n][level-1] = 1'b1;
        end else begin
          node_highest[level][n] = node_highest[level-1][2*n];
        end
      end
    end
  end

  // E9 RESULT REGISTERS
  logic                 result_valid_e9;
  logic                 result_hit_e9;
  logic                 result_err_e9;
  logic [RULE_BITS-1:0] result_rule_e9;
  logic [CTX_BITS-1:0]  result_ctx_e9;
  logic                 vector_hit;

  assign vector_hit = node_any[RULE_BITS][0] && !final_err_e8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_e9 <= 1'b0;
    end else begin
      result_valid_e9 <= final_valid_e8;
    end
  end

  always_ff @(posedge clk) begin
    result_hit_e9  <= vector_hit;
    result_err_e9  <= final_err_e8;
    if (!vector_hit) begin
      result_rule_e9 <= '0;
    end else if (final_order_e8) begin
      result_rule_e9 <= node_highest[RULE_BITS][0];
    end else begin
      result_rule_e9 <= node_lowest[RULE_BITS][0];
    end
    result_ctx_e9  <= final_ctx_e8;
  end

  // E10 EAST REGISTERS
  // Every output is reset, so none can show a value while east_valid is 0,
  // also in the cycle in which the reset takes hold.
  assign east_err_next = rst_n & result_valid_e9 & result_err_e9;

  always_ff @(posedge clk) begin
    if (!rst_n || !result_valid_e9) begin
      east_valid <= 1'b0;
      east_hit   <= 1'b0;
      east_err   <= 1'b0;
      east_rule  <= '0;
      east_ctx   <= '0;
    end else begin
      east_valid <= 1'b1;
      east_hit   <= result_hit_e9;
      east_err   <= result_err_e9;
      east_rule  <= result_rule_e9;
      east_ctx   <= result_ctx_e9;
    end
  end

endmodule
