// Core-domain registers: profile maps with commit, maintenance engine, readback and error counter reads.
module acl_regs
  import acl_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                                clk,
  input  logic                                rst_n,       // core reset, synchronous

  // APB ENDPOINT
  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic [APB_ADDR_BITS-1:0]            reg_addr,    // held until the next reg_req
  input  logic [APB_DATA_BITS-1:0]            reg_wdata,
  output logic                                reg_done,
  output logic [APB_DATA_BITS-1:0]            reg_rdata,
  output logic                                reg_err,

  // PROFILE MAPS
  output map_t [PROFILES-1:0]                 live_map,

  // MAINTENANCE ISSUE
  input  logic [NUM_BANKS-1:0]                slot_free,
  output logic [NUM_BANKS-1:0]                mnt_valid,
  output logic [1:0]                          mnt_op,
  output logic [2:0]                          mnt_sram,
  output logic [ROW_BITS-1:0]                 mnt_row,
  output logic [WORD_BITS-1:0]                mnt_wdata,

  // READBACK
  input  logic                                rdb_valid,
  input  logic [WORD_BITS-1:0]                rdb_data,
  input  logic                                rdb_sec,
  input  logic                                rdb_ded,

  // ERROR COUNTERS
  output logic [NUM_BANKS-1:0]                cnt_take,
  input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] cnt_sec,
  input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] cnt_ded,

  // RESULTS
  input  logic                                east_err_next  // east_err at the next edge
);

  // REGISTER WORDS
  localparam logic [31:0] ID_VALUE      = 32'hAC1B_0100 | 32'(NUM_BANKS);
  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_STATUS   = 10'h001;
  localparam logic [9:0]  WORD_COMMIT   = 10'h002;
  localparam logic [9:0]  WORD_MNT_ADDR = 10'h004;
  localparam logic [9:0]  WORD_MNT_CMD  = 10'h005;
  localparam logic [7:0]  GROUP_WDATA   = 8'h02;          // words 0x008 to 0x00B
  localparam logic [7:0]  GROUP_RDATA   = 8'h03;          // words 0x00C to 0x00F
  localparam logic [6:0]  GROUP_COUNT   = 7'h04;          // words 0x020 to 0x027
  localparam logic [4:0]  GROUP_STAGED  = 5'h02;          // words 0x040 to 0x05F
  localparam logic [4:0]  GROUP_LIVE    = 5'h04;          // words 0x080 to 0x09F

  // Counts are sampled two edges after the bank captures cnt_take: one for the
  // bank's input register and one for its snapshot register.
  localparam int COUNT_WAIT = 2;

  logic [9:0] word;
  logic       access;
  logic       read_access;
  logic       write_access;

  logic       hit_id;
  logic       hit_status;
  logic       hit_commit;
  logic       hit_mnt_addr;
  logic       hit_mnt_cmd;
  logic       hit_wdata;
  logic       hit_rdata;
  logic       hit_count;
  logic       hit_staged;
  logic       hit_live;
  logic       mapped;

  logic [1:0]                     word_select;
  logic [BANK_BITS-1:0]           count_bank;
  logic [PROFILE_BITS-1:0]        profile;
  logic                           ctrl_word;

  // STAGED AND LIVE MAPS
  logic [PROFILES-1:0][NUM_BANKS-1:0][LANE_SEL_BITS-1:0] staged_lane;
  logic [PROFILES-1:0][NUM_BANKS-1:0]                    staged_enable;
  logic [PROFILES-1:0][1:0]                              staged_window;
  logic [PROFILES-1:0]                                   staged_order;
  logic [PROFILES-1:0][RULE_BITS-1:0]                    staged_rule_lo;
  logic [PROFILES-1:0][RULE_BITS-1:0]                    staged_rule_hi;

  logic [PROFILES-1:0][NUM_BANKS-1:0][LANE_SEL_BITS-1:0] live_lane;
  logic [PROFILES-1:0][NUM_BANKS-1:0]                    live_enable;
  logic [PROFILES-1:0][1:0]                              live_window;
  logic [PROFILES-1:0]                                   live_order;
  logic [PROFILES-1:0][RULE_BITS-1:0]                    live_rule_lo;
  logic [PROFILES-1:0][RULE_BITS-1:0]                    live_rule_hi;

  logic [PROFILES-1:0][APB_DATA_BITS-1:0] staged_lane_word;
  logic [PROFILES-1:0][APB_DATA_BITS-1:0] staged_ctrl_word;
  logic [PROFILES-1:0][APB_DATA_BITS-1:0] live_lane_word;
  logic [PROFILES-1:0][APB_DATA_BITS-1:0] live_ctrl_word;

  // MAINTENANCE REGISTERS
  logic [BANK_BITS-1:0]           addr_bank;
  logic [2:0]                     addr_sram;
  logic [ROW_BITS-1:0]            addr_row;
  logic [3:0][APB_DATA_BITS-1:0]  write_data;
  logic [WORD_BITS-1:0]           write_word;
  logic [3:0][APB_DATA_BITS-1:0]  read_data;
  logic                           busy;
  logic                           issue_pending;
  logic                           rdb_ready;
  logic                           rdb_single;
  logic                           rdb_double;
  logic                           err_seen;        // a result with east_err presented since the core reset
  logic [BANK_BITS-1:0]           target_bank;
  logic [WORD_BITS-1:0]           encoded_word;
  logic                           command_refused;
  logic                           accept_command;
  logic                           issue;

  // COUNTER READ
  logic [COUNT_WAIT-1:0]          count_wait;

  logic [APB_DATA_BITS-1:0]       read_value;
  logic                           unused_addr_bits;

  // ADDRESS DECODE
  assign word         = reg_addr[APB_ADDR_BITS-1:2];
  assign access       = reg_req & rst_n;
  assign read_access  = access & !reg_write;
  assign write_access = access & reg_write;

  assign word_select  = word[1:0];
  assign count_bank   = word[2:0];
  assign profile      = word[4:2];
  assign ctrl_word    = word[0];

  assign hit_id       = word == WORD_ID;
  assign hit_status   = word == WORD_STATUS;
  assign hit_commit   = word == WORD_COMMIT;
  assign hit_mnt_addr = word == WORD_MNT_ADDR;
  assign hit_mnt_cmd  = word == WORD_MNT_CMD;
  assign hit_wdata    = word[9:2] == GROUP_WDATA;
  assign hit_rdata    = word[9:2] == GROUP_RDATA;
  assign hit_count    = (word[9:3] == GROUP_COUNT) && (int'(count_bank) < NUM_BANKS);
  assign hit_staged   = (word[9:5] == GROUP_STAGED) && !word[1];
  assign hit_live     = (word[9:5] == GROUP_LIVE) && !word[1];

  assign mapped = hit_id | hit_status | hit_commit | hit_mnt_addr | hit_mnt_cmd | hit_wdata
                | hit_rdata | hit_count | hit_staged | hit_live;

  assign unused_addr_bits = ^reg_addr[1:0];

  // MAP WORDS
  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      staged_lane_word[p] = '0;
      live_lane_word[p]   = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        staged_lane_word[p][4*b +: 4] = {staged_enable[p][b], staged_lane[p][b]};
        live_lane_word[p][4*b +: 4]   = {live_enable[p][b], live_lane[p][b]};
      end
      staged_ctrl_word[p] = {9'b0, staged_rule_hi[p], 1'b0, staged_rule_lo[p], 3'b0, staged_order[p], 2'b0, staged_window[p]};
      live_ctrl_word[p]   = {9'b0, live_rule_hi[p], 1'b0, live_rule_lo[p], 3'b0, live_order[p], 2'b0, live_window[p]};
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = {27'b0, err_seen, rdb_double, rdb_single, rdb_ready, busy};
    end
    if (hit_mnt_addr) begin
      read_value = {16'b0, addr_row, 1'b0, addr_sram, 1'b0, addr_bank};
    end
    if (hit_wdata) begin
      read_value = write_data[word_select];
    end
    if (hit_rdata) begin
      read_value = read_data[word_select];
    end
    if (hit_staged) begin
      read_value = ctrl_word ? staged_ctrl_word[profile] : staged_lane_word[profile];
    end
    if (hit_live) begin
      read_value = ctrl_word ? live_ctrl_word[profile] : live_lane_word[profile];
    end
  end

  // RESPONSE
  assign command_refused = busy | (int'(addr_bank) >= NUM_BANKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done  <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done  <= (access & !(read_access & hit_count)) | count_wait[COUNT_WAIT-1];
      reg_err   <= access & (!mapped | (write_access & hit_mnt_cmd & command_refused));
      reg_rdata <= '0;
      if (read_access) begin
        reg_rdata <= read_value;
      end
      if (count_wait[COUNT_WAIT-1]) begin
        reg_rdata <= {cnt_ded[count_bank], cnt_sec[count_bank]};
      end
    end
  end

  // COUNTER TAKE AND WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_take   <= '0;
      count_wait <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        cnt_take[b] <= read_access & hit_count & (int'(count_bank) == b);
      end
      count_wait <= {count_wait[COUNT_WAIT-2:0], |cnt_take};
    end
  end

  // STAGED MAPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_lane    <= '0;
      staged_enable  <= '0;
      staged_window  <= '0;
      staged_order   <= '0;
      staged_rule_lo <= '0;
      for (int p = 0; p < PROFILES; p++) begin
        staged_rule_hi[p] <= RULE_BITS'(RULES - 1);
      end
    end else if (write_access & hit_staged) begin
      if (ctrl_word) begin
        staged_window[profile]  <= reg_wdata[1:0];
        staged_order[profile]   <= reg_wdata[4];
        staged_rule_lo[profile] <= reg_wdata[14:8];
        staged_rule_hi[profile] <= reg_wdata[22:16];
      end else begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          staged_lane[profile][b]   <= reg_wdata[4*b +: LANE_SEL_BITS];
          staged_enable[profile][b] <= reg_wdata[4*b + 3];
        end
      end
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_lane    <= '0;
      live_enable  <= '0;
      live_window  <= '0;
      live_order   <= '0;
      live_rule_lo <= '0;
      for (int p = 0; p < PROFILES; p++) begin
        live_rule_hi[p] <= RULE_BITS'(RULES - 1);
      end
    end else if (write_access & hit_commit & reg_wdata[0]) begin
      live_lane    <= staged_lane;
      live_enable  <= staged_enable;
      live_window  <= staged_window;
      live_order   <= staged_order;
      live_rule_lo <= staged_rule_lo;
      live_rule_hi <= staged_rule_hi;
    end
  end

  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      live_map[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        live_map[p].lane[b]   = live_lane[p][b];
        live_map[p].enable[b] = live_enable[p][b];
      end
      live_map[p].window  = live_window[p];
      live_map[p].order   = live_order[p];
      live_map[p].rule_lo = live_rule_lo[p];
      live_map[p].rule_hi = live_rule_hi[p];
    end
  end

  // MAINTENANCE ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_bank  <= '0;
      addr_sram  <= '0;
      addr_row   <= '0;
      write_data <= '0;
    end else begin
      if (write_access & hit_mnt_addr) begin
        addr_bank <= reg_wdata[2:0];
        addr_sram <= reg_wdata[6:4];
        addr_row  <= reg_wdata[15:8];
      end
      if (write_access & hit_wdata) begin
        write_data[word_select] <= reg_wdata;
      end
    end
  end

  // COMMAND ACCEPT AND ISSUE
  assign accept_command = write_access & hit_mnt_cmd & !command_refused;
  assign issue          = issue_pending & slot_free[target_bank];

  assign write_word = write_data;

  acl_ecc_enc u_enc (
    .data (write_word[RULES-1:0]),
    .word (encoded_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      issue_pending <= 1'b0;
      mnt_valid     <= '0;
      rdb_ready     <= 1'b0;
      rdb_single    <= 1'b0;
      rdb_double    <= 1'b0;
      read_data     <= '0;
    end else begin
      mnt_valid <= '0;
      if (accept_command) begin
        busy          <= 1'b1;
        issue_pending <= 1'b1;
        rdb_ready     <= 1'b0;
      end
      if (issue) begin
        issue_pending          <= 1'b0;
        mnt_valid[target_bank] <= 1'b1;
        busy                   <= !mnt_op[1];
      end
      if (rdb_valid) begin
        busy       <= 1'b0;
        rdb_ready  <= 1'b1;
        rdb_single <= rdb_sec;
        rdb_double <= rdb_ded;
        read_data  <= rdb_data;
      end
    end
  end

  // The issue registers are loaded at acceptance and held, so later writes to
  // MNT_ADDR or MNT_WDATA do not change a pending operation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_bank <= '0;
      mnt_op      <= '0;
      mnt_sram    <= '0;
      mnt_row     <= '0;
    end else if (accept_command) begin
      target_bank <= addr_bank;
      mnt_op      <= reg_wdata[1:0];
      mnt_sram    <= addr_sram;
      mnt_row     <= addr_row;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_command) begin
      mnt_wdata <= reg_wdata[0] ? write_word : encoded_word;
    end
  end

  // ERROR RESULT FLAG
  // Set at the edge that presents the result, from the east_err register's next value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_seen <= 1'b0;
    end else if (east_err_next) begin
      err_seen <= 1'b1;
    end
  end

  // The issue fields change only when a command is accepted, and mnt_valid
  // follows at least one edge later. The layout's constraints give the banks
  // two cycles to see these fields and rely on this property.
  property issue_fields_settled;
    @(posedge clk) disable iff (!rst_n) (|mnt_valid) |-> $stable({mnt_op, mnt_sram, mnt_row, mnt_wdata});
  endproperty

  assert property (issue_fields_settled)
    else $error("table operation fields changed in the cycle before mnt_valid");

endmodule
