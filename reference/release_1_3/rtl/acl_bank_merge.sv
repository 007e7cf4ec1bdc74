// Merge of two pair results: their buses ANDed on a lookup and ORed on a read.
module acl_bank_merge
  import acl_pkg::*;
(
  input  logic                  lookup,
  input  logic [RULES-1:0]      vec_a,
  input  logic [RULES-1:0]      vec_b,
  input  logic [CHECK_BITS-1:0] check_a,
  input  logic [CHECK_BITS-1:0] check_b,
  input  logic                  sec_a,
  input  logic                  sec_b,
  input  logic                  ded_a,
  input  logic                  ded_b,
  output logic [RULES-1:0]      vec,
  output logic [CHECK_BITS-1:0] check,
  output logic                  sec,
  output logic                  ded
);

  assign vec   = lookup ? (vec_a & vec_b) : (vec_a | vec_b);
  assign check = check_a | check_b;
  assign sec   = sec_a | sec_b;
  assign ded   = ded_a | ded_b;

endmodule
