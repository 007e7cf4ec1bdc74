// Hsiao (128,120) encoder: appends the eight check bits to a 120-bit table word.
module acl_ecc_enc
  import acl_pkg::*;
(
  input  logic [RULES-1:0]     data,
  output logic [WORD_BITS-1:0] word
);

  always_comb begin
    word[RULES-1:0] = data;
    for (int check = 0; check < CHECK_BITS; check++) begin
      word[RULES + check] = ^(data & HSIAO_ROWS[check]);
    end
  end

endmodule
