// Shared sizes and codes of the classifier.
package acl_pkg;

  // KEY AND TABLES
  localparam int LANES        = 8;    // key lanes in a beat
  localparam int LANE_BITS    = 64;
  localparam int KEY_BITS     = LANES * LANE_BITS;
  localparam int SRAMS        = 8;    // SRAMs a bank, one per key byte
  localparam int ROWS         = 256;
  localparam int ROW_BITS     = 8;
  localparam int RULES        = 120;  // match-vector bits in a word
  localparam int CHECK_BITS   = 8;
  localparam int WORD_BITS    = RULES + CHECK_BITS;
  localparam int RULE_BITS    = 7;    // rule index

  // CONTEXTS AND PROFILES
  localparam int CONTEXTS     = 16;
  localparam int CTX_BITS     = 4;
  localparam int PROFILES     = 8;
  localparam int PROFILE_BITS = 3;
  localparam int BANK_BITS    = 3;
  localparam int LANE_SEL_BITS = 3;

  // RULE WINDOW
  localparam logic [1:0] WINDOW_FULL = 2'd0;
  localparam logic [1:0] WINDOW_LOW  = 2'd1;
  localparam logic [1:0] WINDOW_HIGH = 2'd2;
  localparam int HALF_RULES   = RULES / 2;

  // MAINTENANCE OPERATIONS AT THE BANK
  localparam logic [1:0] MNT_READ     = 2'b00;  // corrected row read
  localparam logic [1:0] MNT_RAW_READ = 2'b01;
  localparam logic [1:0] MNT_WRITE    = 2'b10;  // bit 1 set: write the word as given

  // COUNTERS
  localparam int COUNT_BITS   = 16;

  // APB
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  // SCAN
  localparam int BANK_CHAINS  = 4;
  localparam int TOP_CHAINS   = 12;   // the last one is the pclk chain

  // PROFILE MAP
  typedef struct packed {
    logic [LANES-1:0][LANE_SEL_BITS-1:0] lane;    // lane looked up by each bank
    logic [LANES-1:0]                    enable;
    logic [1:0]                          window;
    logic                                order;   // 1: highest rule index wins
    logic [RULE_BITS-1:0]                rule_lo;
    logic [RULE_BITS-1:0]                rule_hi;
  } map_t;

  // HSIAO (128,120) CODE
  // Data columns of weight three, then five, then seven, each group in rising order.
  function automatic logic [RULES-1:0][CHECK_BITS-1:0] hsiao_columns();
    logic [RULES-1:0][CHECK_BITS-1:0] columns;
    int index;
    int ones;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        ones = 0;
        for (int position = 0; position < CHECK_BITS; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight) begin
          columns[index] = CHECK_BITS'(value);
          index++;
        end
      end
    end
    return columns;
  endfunction

  function automatic logic [CHECK_BITS-1:0][RULES-1:0] hsiao_rows();
    logic [RULES-1:0][CHECK_BITS-1:0] columns;
    logic [CHECK_BITS-1:0][RULES-1:0] rows;
    columns = hsiao_columns();
    for (int check = 0; check < CHECK_BITS; check++) begin
      for (int data = 0; data < RULES; data++) begin
        rows[check][data] = columns[data][check];
      end
    end
    return rows;
  endfunction

  localparam logic [RULES-1:0][CHECK_BITS-1:0] HSIAO_COLUMNS = hsiao_columns();
  localparam logic [CHECK_BITS-1:0][RULES-1:0] HSIAO_ROWS    = hsiao_rows();

endpackage
