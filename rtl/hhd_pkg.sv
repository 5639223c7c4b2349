// Heavy-hitter detector package

package hhd_pkg;

  // Table size
  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int LEVELS = 4;

  // Entry fields
  localparam int TAG_BITS = 25;
  localparam int COUNT_BITS = 24;
  localparam int ERROR_BITS = 14;
  localparam int ENTRY_BITS = 64;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam logic [ERROR_BITS-1:0] ERROR_MAX = '1;

  // Entry layout: {tag, count, error, epoch}
  localparam int ENTRY_TAG_LSB = 39;
  localparam int ENTRY_COUNT_LSB = 15;
  localparam int ENTRY_ERROR_LSB = 1;
  localparam int ENTRY_EPOCH_BIT = 0;

  // Candidate word: {prefix, count, error, end-of-window marker, spare}
  localparam int CAND_BITS = 72;
  localparam int CAND_PREFIX_LSB = 40;
  localparam int CAND_COUNT_LSB = 16;
  localparam int CAND_ERROR_LSB = 2;
  localparam int CAND_MARKER_BIT = 1;

  // Marker flags in the prefix field of a marker word
  localparam int MARKER_DROPPED_BIT = 40;
  localparam int MARKER_FORCED_BIT = 41;

  // Report word
  localparam int RPT_BITS = 64;
  localparam logic [1:0] RPT_TYPE_ATTACK = 2'b01;
  localparam logic [1:0] RPT_TYPE_END = 2'b10;

  // Candidate queue and credits
  localparam int QUEUE_DEPTH = 16;
  localparam int CAND_CREDITS = 4;
  localparam int RPT_CREDITS = 6;
  localparam int RPT_STAGE_DEPTH = 6;

  // Roll-up sizes
  localparam int REGION_SIZE = 128;
  localparam int DISCOUNT_CELLS = 16;
  localparam int ERROR_UNIT_SHIFT = 7;
  localparam logic [7:0] ERROR_UNKNOWN = 8'hff;

  // Window timer
  localparam int WINDOW_BITS = 24;
  localparam logic [WINDOW_BITS-1:0] WINDOW_MIN = 24'd32768;
  localparam logic [WINDOW_BITS-1:0] WINDOW_RESET = 24'd32768;
  localparam int WARN_LEAD = 512;

  // Reset and clear
  localparam int READY_EDGE = 300;
  localparam int SLICE_CLEAR_CYCLES = SETS;
  localparam int ROLLUP_CLEAR_CYCLES = 256;

  // Register defaults
  localparam logic [COUNT_BITS-1:0] THRESHOLD_RESET = 24'd4096;
  localparam logic [31:0] TOP_ID = 32'h4848_4401;

  // Register map (10-bit word addresses)
  localparam int CFG_ADDR_BITS = 10;
  localparam logic [2:0] RANGE_TOP = 3'd0;
  localparam logic [2:0] RANGE_ROLLUP = 3'd1;
  localparam logic [1:0] RANGE_SLICE = 2'b10;

  // Scan chains
  localparam int SLICE_CHAINS = 10;
  localparam int ROLLUP_CHAINS = 20;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = LEVELS * SLICE_CHAINS + ROLLUP_CHAINS + TOP_CHAINS;

  // Invertible hash of a masked prefix
  function automatic logic [31:0] prefix_hash(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x ^ (x << 9);
    x = x ^ (x >> 13);
    x = x ^ (x << 5);
    x = x ^ (x >> 11);
    x = x ^ (x << 3);
    return x;
  endfunction

  // Undo one right xor-shift
  function automatic logic [31:0] unshift_right(input logic [31:0] value, input int amount);
    logic [31:0] x;
    x = value;
    for (int s = amount; s < 32; s += amount) begin
      x = x ^ (value >> s);
    end
    return x;
  endfunction

  // Undo one left xor-shift
  function automatic logic [31:0] unshift_left(input logic [31:0] value, input int amount);
    logic [31:0] x;
    x = value;
    for (int s = amount; s < 32; s += amount) begin
      x = x ^ (value << s);
    end
    return x;
  endfunction

  // Inverse hash, rounds in reverse order
  function automatic logic [31:0] prefix_unhash(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = unshift_left(x, 3);
    x = unshift_right(x, 11);
    x = unshift_left(x, 5);
    x = unshift_right(x, 13);
    x = unshift_left(x, 9);
    x = unshift_right(x, 16);
    return x;
  endfunction

  // Mask that keeps the top len bits
  function automatic logic [31:0] prefix_mask(input logic [5:0] len);
    logic [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[b] = (32 - b) <= int'(len);
    end
    return mask;
  endfunction

endpackage
