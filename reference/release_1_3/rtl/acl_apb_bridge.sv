// APB slave in pclk and its clk-side endpoint, joined by a four-phase request and acknowledge.
module acl_apb_bridge
  import acl_pkg::*;
(
  input  logic                      pclk,
  input  logic                      presetn,     // asynchronous
  input  logic                      clk,
  input  logic                      test_mode,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]  apb_paddr,
  input  logic [APB_DATA_BITS-1:0]  apb_pwdata,
  output logic [APB_DATA_BITS-1:0]  apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // CORE REGISTERS
  input  logic                      core_rst_n,  // core reset of acl_regs, synchronous in clk
  output logic                      reg_req,
  output logic                      reg_write,
  output logic [APB_ADDR_BITS-1:0]  reg_addr,
  output logic [APB_DATA_BITS-1:0]  reg_wdata,
  input  logic                      reg_done,
  input  logic [APB_DATA_BITS-1:0]  reg_rdata,
  input  logic                      reg_err
);

  // APB RESET IN BOTH CLOCKS
  logic preset_pclk_n;
  logic slave_rst_n;
  logic preset_clk_n;
  logic endpoint_rst_n;

  acl_reset_sync u_preset_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (preset_pclk_n)
  );

  acl_sync u_preset_pclk_sync (
    .clk (pclk),
    .d   (preset_pclk_n),
    .q   (slave_rst_n)
  );

  acl_reset_sync u_preset_clk (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (preset_clk_n)
  );

  acl_sync u_preset_clk_sync (
    .clk (clk),
    .d   (preset_clk_n),
    .q   (endpoint_rst_n)
  );

  // HANDSHAKE
  logic                             request_pclk;     // held until the acknowledge is seen
  logic                             request_clk;
  logic                             acknowledge_clk;  // held until the request falls
  logic                             acknowledge_pclk;
  logic                             response_err;     // held with the acknowledge
  logic [APB_DATA_BITS-1:0]         response_rdata;

  acl_sync u_request_sync (
    .clk (clk),
    .d   (request_pclk),
    .q   (request_clk)
  );

  acl_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_clk),
    .q   (acknowledge_pclk)
  );

  // PCLK SIDE
  logic                             slave_start;
  logic                             slave_finish;
  logic                             held_write;
  logic [APB_ADDR_BITS-1:2]         held_addr;
  logic [APB_DATA_BITS-1:0]         held_wdata;
  logic                             unused_apb_inputs;

  // Each access starts at its setup phase, so penable carries nothing the slave needs.
  assign unused_apb_inputs = ^{apb_penable, apb_paddr[1:0]};

  // A new access waits for the acknowledge of the last one to fall, which
  // closes the four-phase cycle before the request rises again.
  assign slave_start  = apb_psel & !request_pclk & !acknowledge_pclk;
  assign slave_finish = request_pclk & acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (!slave_rst_n) begin
      request_pclk <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      if (slave_start) begin
        request_pclk <= 1'b1;
      end
      if (slave_finish) begin
        request_pclk <= 1'b0;
      end
      apb_pready  <= slave_finish;
      apb_pslverr <= slave_finish ? response_err : 1'b0;
      apb_prdata  <= slave_finish ? response_rdata : '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (slave_start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr[APB_ADDR_BITS-1:2];
      held_wdata <= apb_pwdata;
    end
  end

  // CLK SIDE
  logic                             endpoint_start;
  logic                             endpoint_busy;    // waiting for reg_done
  logic                             endpoint_refuse;
  logic                             endpoint_finish;
  logic [APB_ADDR_BITS-1:2]         request_addr;

  // An access is refused while the core is in reset, also when the reset
  // arrives in the same cycle as reg_done, because that reset clears the effect.
  assign endpoint_start  = request_clk & !acknowledge_clk & !endpoint_busy;
  assign endpoint_refuse = !core_rst_n & (endpoint_start | endpoint_busy);
  assign endpoint_finish = core_rst_n & endpoint_busy & reg_done;

  always_ff @(posedge clk) begin
    if (!endpoint_rst_n) begin
      endpoint_busy   <= 1'b0;
      acknowledge_clk <= 1'b0;
      reg_req         <= 1'b0;
      response_err    <= 1'b0;
    end else begin
      reg_req <= endpoint_start & core_rst_n;
      if (endpoint_start & core_rst_n) begin
        endpoint_busy <= 1'b1;
      end
      if (endpoint_refuse | endpoint_finish) begin
        endpoint_busy   <= 1'b0;
        acknowledge_clk <= 1'b1;
        response_err    <= endpoint_refuse | reg_err;
      end
      if (acknowledge_clk & !request_clk) begin
        acknowledge_clk <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (endpoint_refuse | endpoint_finish) begin
      response_rdata <= endpoint_refuse ? '0 : reg_rdata;
    end
  end

  // The request holds these stable, so they are captured without synchronizers.
  always_ff @(posedge clk) begin
    if (endpoint_start) begin
      reg_write    <= held_write;
      request_addr <= held_addr;
      reg_wdata    <= held_wdata;
    end
  end

  assign reg_addr = {request_addr, 2'b00};

endmodule
