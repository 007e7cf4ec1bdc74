// One 256x128 table SRAM behind the macro's own pin names.
module acl_sram
  import acl_pkg::*;
(
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ROW_BITS-1:0]  addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
