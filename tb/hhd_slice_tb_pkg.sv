// Level slice testbench package

package hhd_slice_tb_pkg;

  // Program file
  localparam logic [15:0] PROGRAM_MAGIC = 16'h4848;
  localparam logic [7:0] FILE_PROGRAM = 8'h12;
  localparam int PROGRAM_DEPTH = 65536;

  // Program operations, {operation 8, flags 8, auxiliary 16, cycle 32, argument 32, argument 32}
  localparam logic [7:0] OP_RESET = 8'h01;
  localparam logic [7:0] OP_ACCESS = 8'h02;
  localparam logic [7:0] OP_KEYS = 8'h03;
  localparam logic [7:0] OP_LIST = 8'h04;
  localparam logic [7:0] OP_WINDOW_END = 8'h05;
  localparam logic [7:0] OP_CANDIDATE = 8'h06;
  localparam logic [7:0] OP_MARKER = 8'h07;
  localparam logic [7:0] OP_RACE_CHECK = 8'h08;
  localparam logic [7:0] OP_STEP = 8'h09;
  localparam logic [7:0] OP_WAIT_WINDOWS = 8'h0A;
  localparam logic [7:0] OP_SETUP = 8'h0B;
  localparam logic [7:0] OP_SEED = 8'h0C;
  localparam logic [7:0] OP_TABLE = 8'h0D;
  localparam logic [7:0] OP_TRAFFIC = 8'h0E;
  localparam logic [7:0] OP_CREDIT = 8'h10;
  localparam logic [7:0] OP_KEY_COUNT = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_TALLY = 8'h13;
  localparam logic [7:0] OP_LOSS_CHECK = 8'h14;
  localparam logic [7:0] OP_END = 8'h1F;

  // Access flags
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_RECORD = 1;
  localparam int ACCESS_FIRST = 2;
  localparam int ACCESS_UNCHECKED = 3;
  localparam int ACCESS_FOREIGN = 4;
  localparam int ACCESS_CUT = 5;

  // Key segment kinds
  localparam logic [1:0] KEYS_SINGLE = 2'd0;
  localparam logic [1:0] KEYS_ROUND = 2'd1;
  localparam logic [1:0] KEYS_SPREAD = 2'd2;
  localparam logic [1:0] KEYS_READY = 2'd3;

  // Window kinds, in the flags of a marker line
  localparam int WINDOW_LOSSY = 0;
  localparam int WINDOW_FREE = 1;

  // Reset flags
  localparam int RESET_SECTION = 0;
  localparam int RESET_STRAP = 1;

  // Setup and loss check flags
  localparam int SETUP_FIGURES = 0;
  localparam int LOSS_FORCED_ONLY = 0;

  // Credit return modes
  localparam logic [7:0] CREDIT_FIXED = 8'd0;
  localparam logic [7:0] CREDIT_PACED = 8'd1;
  localparam logic [7:0] CREDIT_RANDOM = 8'd2;
  localparam logic [7:0] CREDIT_HOLD = 8'd3;

  // Slice register polled for ready
  localparam logic [6:0] OFFSET_STATUS = 7'h02;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input longint amount);
    longint sum;
    sum = longint'(value) + amount;
    return sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endpackage
