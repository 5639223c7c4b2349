// Testbench package

package hhd_tb_pkg;

  // Case file identification
  localparam logic [15:0] CASE_MAGIC = 16'h4848;
  localparam logic [7:0] FILE_CONFIG = 8'h01;
  localparam logic [7:0] FILE_KEYS = 8'h02;
  localparam logic [7:0] FILE_TRAFFIC = 8'h03;
  localparam logic [7:0] FILE_EXPECT = 8'h04;

  // Key file marker between the key lists before and after a core reset
  localparam logic [31:0] KEY_RESET_MARK = 32'h8000_0000;

  // Traffic program words
  localparam logic [7:0] TRAFFIC_SEED = 8'h10;
  localparam logic [7:0] TRAFFIC_ENTRY = 8'h20;
  localparam logic [7:0] TRAFFIC_MASK = 8'h21;
  localparam logic [7:0] TRAFFIC_SEGMENT = 8'h30;
  localparam logic [7:0] TRAFFIC_COUNT = 8'h31;
  localparam logic [7:0] TRAFFIC_SUM = 8'h32;

  // Expectation words (bits 63:62 of a report word are never 11)
  localparam logic [7:0] EXPECT_WINDOW = 8'hF1;
  localparam logic [7:0] EXPECT_REGISTER = 8'hF2;
  localparam logic [7:0] EXPECT_KEYS = 8'hF3;
  localparam logic [7:0] EXPECT_RESTART = 8'hF5;
  localparam logic [7:0] EXPECT_START = 8'hF6;
  localparam logic [7:0] EXPECT_PARAM = 8'hF7;
  localparam logic [7:0] EXPECT_EMITTED = 8'hF8;
  localparam logic [7:0] EXPECT_PROBE = 8'hF9;

  // Run parameters carried by EXPECT_PARAM
  localparam int PARAM_RESET_CYCLE = 1;
  localparam int PARAM_RESET_LENGTH = 2;
  localparam int PARAM_GAP_CYCLE = 3;
  localparam int PARAM_KEYS_AFTER_GAP = 4;
  localparam int PARAM_STALL_CYCLE = 5;
  localparam int PARAM_TRAFFIC_END = 6;
  localparam int PARAM_HOLD_CYCLE = 7;
  localparam int PARAM_HOLD_LOW = 8;
  localparam int PARAM_HOLD_HIGH = 9;
  localparam int PARAM_STALL_END = 10;
  localparam int PARAM_FLAGGED = 11;
  localparam int PARAM_TEST_MODE_START = 13;
  localparam int PARAM_TEST_MODE_END = 14;
  localparam int PARAM_TEST_MODE_KEYS = 15;

  // Ring header fields
  localparam int HDR_RESPONSE = 31;
  localparam int HDR_WRITE = 30;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // Top registers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_WINDOW_LEN = 10'h002;
  localparam logic [9:0] REG_KEYS = 10'h003;
  localparam logic [9:0] REG_KEY_OVERRUNS = 10'h004;
  localparam logic [9:0] REG_KEY_DROPS = 10'h005;
  localparam logic [9:0] REG_WINDOWS = 10'h006;

  // Roll-up registers
  localparam logic [9:0] REG_ROLLUP_STATUS = 10'h080;
  localparam logic [9:0] REG_ALPHA_SHIFT = 10'h081;
  localparam logic [9:0] REG_GROWTH_SHIFT = 10'h082;
  localparam logic [9:0] REG_ATTACK_MARGIN = 10'h083;
  localparam logic [9:0] REG_NEW_LIMIT = 10'h084;
  localparam logic [9:0] REG_WINDOWS_DONE = 10'h085;
  localparam logic [9:0] REG_ATTACKS = 10'h086;
  localparam logic [9:0] REG_REGION_DROPS = 10'h088;

  // Slice register offsets
  localparam logic [9:0] SLICE_REGISTERS = 10'h200;
  localparam logic [6:0] OFFSET_PREFIX_LEN = 7'h00;
  localparam logic [6:0] OFFSET_THRESHOLD = 7'h01;
  localparam logic [6:0] OFFSET_SLICE_STATUS = 7'h02;
  localparam logic [6:0] OFFSET_EMITTED = 7'h03;
  localparam logic [6:0] OFFSET_EMIT_DROPS = 7'h04;
  localparam logic [6:0] OFFSET_FORCED_CLEARS = 7'h05;

  // Register kinds
  typedef enum logic [2:0] {
    KIND_CONSTANT,
    KIND_STATUS,
    KIND_SETTING,
    KIND_COUNTER,
    KIND_READ_COUNTER
  } register_kind_t;

  typedef struct packed {
    logic [9:0] addr;
    register_kind_t kind;
    logic [31:0] reset_value;
    logic [31:0] width_mask;
  } register_info_t;

  localparam int REGISTER_COUNT = 42;

  function automatic logic [9:0] slice_register(input int slice, input logic [6:0] offset);
    return SLICE_REGISTERS + 10'(slice * 128) + {3'b000, offset};
  endfunction

  // Every ring-visible register, in address order
  function automatic register_info_t register_info(input int index);
    register_info_t info;
    int slice;
    info.width_mask = 32'hFFFF_FFFF;
    info.reset_value = 32'h0;
    info.kind = KIND_COUNTER;
    case (index)
      0: begin
        info.addr = REG_ID;
        info.kind = KIND_CONSTANT;
        info.reset_value = 32'h4848_4401;
      end
      1: begin
        info.addr = REG_STATUS;
        info.kind = KIND_STATUS;
      end
      2: begin
        info.addr = REG_WINDOW_LEN;
        info.kind = KIND_SETTING;
        info.reset_value = 32'd32768;
        info.width_mask = 32'h00FF_FFFF;
      end
      3: info.addr = REG_KEYS;
      4: info.addr = REG_KEY_OVERRUNS;
      5: info.addr = REG_KEY_DROPS;
      6: begin
        info.addr = REG_WINDOWS;
        info.kind = KIND_READ_COUNTER;
      end
      7: begin
        info.addr = REG_ROLLUP_STATUS;
        info.kind = KIND_STATUS;
      end
      8: begin
        info.addr = REG_ALPHA_SHIFT;
        info.kind = KIND_SETTING;
        info.reset_value = 32'd3;
        info.width_mask = 32'h7;
      end
      9: begin
        info.addr = REG_GROWTH_SHIFT;
        info.kind = KIND_SETTING;
        info.reset_value = 32'd1;
        info.width_mask = 32'h7;
      end
      10: begin
        info.addr = REG_ATTACK_MARGIN;
        info.kind = KIND_SETTING;
        info.reset_value = 32'd1024;
        info.width_mask = 32'h00FF_FFFF;
      end
      11: begin
        info.addr = REG_NEW_LIMIT;
        info.kind = KIND_SETTING;
        info.reset_value = 32'h00FF_FFFF;
        info.width_mask = 32'h00FF_FFFF;
      end
      12: begin
        info.addr = REG_WINDOWS_DONE;
        info.kind = KIND_READ_COUNTER;
      end
      13: info.addr = REG_ATTACKS;
      14, 15, 16, 17: info.addr = REG_REGION_DROPS + 10'(index - 14);
      default: begin
        slice = (index - 18) / 6;
        case ((index - 18) % 6)
          0: begin
            info.addr = slice_register(slice, OFFSET_PREFIX_LEN);
            info.kind = KIND_SETTING;
            info.reset_value = 32'(8 * (slice + 1));
            info.width_mask = 32'h3F;
          end
          1: begin
            info.addr = slice_register(slice, OFFSET_THRESHOLD);
            info.kind = KIND_SETTING;
            info.reset_value = 32'd4096;
            info.width_mask = 32'h00FF_FFFF;
          end
          2: begin
            info.addr = slice_register(slice, OFFSET_SLICE_STATUS);
            info.kind = KIND_STATUS;
          end
          3: info.addr = slice_register(slice, OFFSET_EMITTED);
          4: info.addr = slice_register(slice, OFFSET_EMIT_DROPS);
          default: info.addr = slice_register(slice, OFFSET_FORCED_CLEARS);
        endcase
      end
    endcase
    return info;
  endfunction

  // Value that a register holds after a write of data
  function automatic logic [31:0] written_value(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    if (addr == REG_WINDOW_LEN) begin
      value = data & 32'h00FF_FFFF;
      if (value < 32'd32768) begin
        value = 32'd32768;
      end
    end else if (addr == REG_ALPHA_SHIFT || addr == REG_GROWTH_SHIFT) begin
      value = data & 32'h7;
    end else if (addr == REG_ATTACK_MARGIN || addr == REG_NEW_LIMIT) begin
      value = data & 32'h00FF_FFFF;
    end else if (addr >= SLICE_REGISTERS && addr[6:0] == OFFSET_PREFIX_LEN) begin
      value = data & 32'h3F;
      if (value > 32'd32) begin
        value = 32'd32;
      end
    end else if (addr >= SLICE_REGISTERS && addr[6:0] == OFFSET_THRESHOLD) begin
      value = data & 32'h00FF_FFFF;
    end
    return value;
  endfunction

  // Address outside every range
  function automatic bit unmapped(input logic [9:0] addr);
    return addr >= 10'h100 && addr < 10'h200;
  endfunction

  // Address inside a range but not in any register table
  function automatic bit unlisted(input logic [9:0] addr);
    if (unmapped(addr)) begin
      return 1'b0;
    end
    if (addr < 10'h080) begin
      return addr > REG_WINDOWS;
    end
    if (addr < 10'h100) begin
      return addr == 10'h087 || addr > 10'h08B;
    end
    return addr[6:0] > OFFSET_FORCED_CLEARS;
  endfunction

  // Traffic and bench random numbers (xorshift32)
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Mask of the top len bits
  function automatic logic [31:0] length_mask(input int len);
    logic [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[b] = (32 - b) <= len;
    end
    return mask;
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_ERROR: return "error";
      STATUS_BUSY: return "busy";
      default: return "reserved";
    endcase
  endfunction

endpackage
