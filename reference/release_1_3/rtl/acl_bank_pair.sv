// Logic column of one SRAM pair: two decoders, their E4 registers and the pair's share of the bank result.
module acl_bank_pair
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // E3 SRAM WORDS AND CONTROL
  input  logic [WORD_BITS-1:0]   word_a,
  input  logic [WORD_BITS-1:0]   word_b,
  input  logic                   lookup_e3,
  input  logic                   raw_e3,
  input  logic [1:0]             read_select_e3,   // bit 0: SRAM a, bit 1: SRAM b

  // E4 PAIR RESULT
  output logic [RULES-1:0]       pair_vec,         // AND of both words on a lookup, the word read otherwise
  output logic [CHECK_BITS-1:0]  pair_check,       // stored check bits of the word read, else 0
  output logic                   pair_sec,
  output logic                   pair_ded
);

  // DECODE AND CORRECTION
  logic [RULES-1:0] corrected_a;
  logic [RULES-1:0] corrected_b;
  logic             sec_a;
  logic             sec_b;
  logic             ded_a;
  logic             ded_b;

  acl_ecc_dec u_dec_a (
    .word   (word_a),
    .correct(!raw_e3),
    .data   (corrected_a),
    .sec    (sec_a),
    .ded    (ded_a)
  );

  acl_ecc_dec u_dec_b (
    .word   (word_b),
    .correct(!raw_e3),
    .data   (corrected_b),
    .sec    (sec_b),
    .ded    (ded_b)
  );

  // E4 REGISTERS
  logic [RULES-1:0]      data_a_e4;
  logic [RULES-1:0]      data_b_e4;
  logic [1:0]            sec_e4;
  logic [1:0]            ded_e4;
  logic [CHECK_BITS-1:0] check_e4;
  logic                  lookup_e4;
  logic [1:0]            read_select_e4;

  always_ff @(posedge clk) begin
    data_a_e4 <= corrected_a;
    data_b_e4 <= corrected_b;
    sec_e4    <= {sec_b, sec_a};
    ded_e4    <= {ded_b, ded_a};
    check_e4  <= (word_a[WORD_BITS-1:RULES] & {CHECK_BITS{read_select_e3[0]}})
               | (word_b[WORD_BITS-1:RULES] & {CHECK_BITS{read_select_e3[1]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e4      <= 1'b0;
      read_select_e4 <= '0;
    end else begin
      lookup_e4      <= lookup_e3;
      read_select_e4 <= read_select_e3;
    end
  end

  // PAIR RESULT
  // A lookup and a read never share a cycle, so one bus carries either the pair's AND or the word
  // read, and only 120 result wires leave the column.
  logic [RULES-1:0] read_data;

  assign read_data  = (data_a_e4 & {RULES{read_select_e4[0]}}) | (data_b_e4 & {RULES{read_select_e4[1]}});
  assign pair_vec   = lookup_e4 ? (data_a_e4 & data_b_e4) : read_data;
  assign pair_check = check_e4;
  assign pair_sec   = (lookup_e4 & (|sec_e4)) | (|(sec_e4 & read_select_e4));
  assign pair_ded   = (lookup_e4 & (|ded_e4)) | (|(ded_e4 & read_select_e4));

endmodule
