// Hsiao (128,120) decoder: syndrome, single-error correction and error flags of one stored word.
module acl_ecc_dec
  import acl_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  input  logic                 correct,   // 0 passes the stored data on unchanged
  output logic [RULES-1:0]     data,
  output logic                 sec,       // single error, in a data or a check bit
  output logic                 ded        // double error
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [RULES-1:0]      flip;

  // SYNDROME
  always_comb begin
    for (int check = 0; check < CHECK_BITS; check++) begin
      syndrome[check] = ^{word[RULES + check], word[RULES-1:0] & HSIAO_ROWS[check]};
    end
  end

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < RULES; bit_index++) begin
      flip[bit_index] = correct & (syndrome == HSIAO_COLUMNS[bit_index]);
    end
  end

  assign data = word[RULES-1:0] ^ flip;

  // FLAGS
  // Every column has odd weight, so the syndrome's parity equals the parity of the whole word. It is
  // taken from the word to run in parallel with the syndrome instead of after it.
  assign sec = ^word;
  assign ded = !sec & (|syndrome);

endmodule
