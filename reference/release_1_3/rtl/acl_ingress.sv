// West input register with the live profile map of each beat.
module acl_ingress
  import acl_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                                    clk,
  input  logic                                    rst_n,        // core reset S2, synchronous

  // WEST
  input  logic                                    west_valid,
  input  logic                                    west_first,
  input  logic                                    west_last,
  input  logic [CTX_BITS-1:0]                     west_ctx,
  input  logic [PROFILE_BITS-1:0]                 west_profile,
  input  logic [KEY_BITS-1:0]                     west_key,

  // LIVE MAPS
  input  map_t [PROFILES-1:0]                     live_map,

  // E0 REGISTERS
  output logic                                    beat_valid_e0,
  output logic                                    beat_first_e0,
  output logic                                    beat_last_e0,
  output logic [CTX_BITS-1:0]                     beat_ctx_e0,
  output logic [NUM_BANKS-1:0][LANES-1:0]         beat_lane_select_e0,  // one-hot
  output logic [NUM_BANKS-1:0]                    beat_enable_e0,
  output logic [1:0]                              beat_window_e0,
  output logic                                    beat_order_e0,
  output logic [RULE_BITS-1:0]                    beat_rule_lo_e0,
  output logic [RULE_BITS-1:0]                    beat_rule_hi_e0,
  output logic [KEY_BITS-1:0]                     beat_key_e0,

  // BANKS WITHOUT A LOOKUP IN THE NEXT CYCLE
  output logic [NUM_BANKS-1:0]                    slot_free
);

  // MAP OF THE BEAT'S PROFILE
  // Lane numbers are decoded ahead of E0, so the crossbar's selects come
  // straight from flops.
  map_t                              beat_map;
  logic [NUM_BANKS-1:0][LANES-1:0]   lane_select;

  assign beat_map = live_map[west_profile];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane
    assign lane_select[b] = LANES'(1) << beat_map.lane[b];
  end

  // E0 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_e0       <= 1'b0;
    end else begin
      beat_valid_e0       <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first_e0       <= west_first;
    beat_last_e0        <= west_last;
    beat_ctx_e0         <= west_ctx;
    beat_lane_select_e0 <= lane_select;
    beat_enable_e0      <= beat_map.enable[NUM_BANKS-1:0];
    beat_window_e0      <= beat_map.window;
    beat_order_e0       <= beat_map.order;
    beat_rule_lo_e0     <= beat_map.rule_lo;
    beat_rule_hi_e0     <= beat_map.rule_hi;
    beat_key_e0         <= west_key;
  end

  assign slot_free = ~({NUM_BANKS{beat_valid_e0}} & beat_enable_e0);

endmodule
