// Roll-up testbench package

package hhd_rollup_tb_pkg;

  // Program file identification
  localparam logic [15:0] PROGRAM_MAGIC = 16'h4848;
  localparam logic [7:0] FILE_PROGRAM = 8'h11;

  // Program operations
  localparam logic [7:0] OP_RESET = 8'h01;
  localparam logic [7:0] OP_ACCESS = 8'h02;
  localparam logic [7:0] OP_WIN_END = 8'h03;
  localparam logic [7:0] OP_CANDIDATE = 8'h04;
  localparam logic [7:0] OP_SEND_WAIT = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h07;
  localparam logic [7:0] OP_REPORTS_WAIT = 8'h08;
  localparam logic [7:0] OP_CREDITS_WAIT = 8'h09;
  localparam logic [7:0] OP_REPORT_MODE = 8'h0A;
  localparam logic [7:0] OP_SEND_MODE = 8'h0B;
  localparam logic [7:0] OP_WINDOW = 8'h0C;
  localparam logic [7:0] OP_ATTACK = 8'h0D;
  localparam logic [7:0] OP_DISCARD = 8'h0E;
  localparam logic [7:0] OP_LIMIT = 8'h0F;
  localparam logic [7:0] OP_FIGURE = 8'h10;
  localparam logic [7:0] OP_STEP = 8'h11;
  localparam logic [7:0] OP_RATE = 8'h12;
  localparam logic [7:0] OP_END = 8'h1F;

  // Access flags
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_ANSWERED = 1;
  localparam int ACCESS_FIRST = 2;
  localparam int ACCESS_POLL = 3;

  // Window flags
  localparam int WINDOW_EXACT = 0;

  // Report stage modes
  localparam logic [7:0] REPORT_FLOW = 8'd0;
  localparam logic [7:0] REPORT_HOLD = 8'd1;

  // Send mode flags
  localparam int SEND_GARBAGE = 0;

  // End word's late flag
  localparam int END_LATE_BIT = 58;

  // Candidate fields of a program line, which overlap the access layout
  function automatic logic [71:0] command_word(input logic [127:0] line);
    return line[71:0];
  endfunction

  function automatic logic [31:0] command_not_before(input logic [127:0] line);
    return line[103:72];
  endfunction

endpackage
