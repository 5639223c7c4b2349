// Key input, window timer and top registers

module hhd_top_key
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic [31:0] key_data,
  input  logic        reg_write,
  input  logic [6:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        slice_key_valid,
  output logic [31:0] slice_key_data,
  output logic        slice_key_epoch,
  output logic        slice_win_end,
  output logic        slice_win_warn
);

  // Register offsets
  localparam logic [6:0] OFFSET_ID = 7'h00;
  localparam logic [6:0] OFFSET_STATUS = 7'h01;
  localparam logic [6:0] OFFSET_WINDOW_LEN = 7'h02;
  localparam logic [6:0] OFFSET_KEYS = 7'h03;
  localparam logic [6:0] OFFSET_KEY_OVERRUNS = 7'h04;
  localparam logic [6:0] OFFSET_KEY_DROPS = 7'h05;
  localparam logic [6:0] OFFSET_WINDOWS = 7'h06;

  // The timer holds the edges left in the window and reloads when it reaches
  // 1. Out of reset it starts at READY_EDGE - 2, so that the first reload, at
  // edge READY_EDGE, also sets ready and opens window 0.
  localparam logic [WINDOW_BITS-1:0] STARTUP_LEFT = WINDOW_BITS'(READY_EDGE - 2);
  localparam logic [WINDOW_BITS-1:0] WARN_LEFT = WINDOW_BITS'(WARN_LEAD);

  // Add one and stop at all ones. Each byte steps when the bytes below it are
  // full, because a plain 32-bit carry chain is too slow for the clock.
  function automatic logic [31:0] saturate_increment(input logic [31:0] value);
    logic [3:0]  byte_full;
    logic [3:0]  byte_step;
    logic [31:0] result;
    for (int part = 0; part < 4; part++) begin
      byte_full[part] = &value[part*8 +: 8];
    end
    byte_step[0] = 1'b1;
    for (int part = 1; part < 4; part++) begin
      byte_step[part] = byte_step[part-1] & byte_full[part-1];
    end
    for (int part = 0; part < 4; part++) begin
      result[part*8 +: 8] = byte_step[part] ? value[part*8 +: 8] + 8'd1 : value[part*8 +: 8];
    end
    return (&byte_full) ? value : result;
  endfunction

  // Subtract one, borrowing by bytes for the same reason
  function automatic logic [WINDOW_BITS-1:0] step_down(input logic [WINDOW_BITS-1:0] value);
    logic [2:0]             byte_empty;
    logic [2:0]             byte_step;
    logic [WINDOW_BITS-1:0] result;
    for (int part = 0; part < 3; part++) begin
      byte_empty[part] = ~|value[part*8 +: 8];
    end
    byte_step[0] = 1'b1;
    for (int part = 1; part < 3; part++) begin
      byte_step[part] = byte_step[part-1] & byte_empty[part-1];
    end
    for (int part = 0; part < 3; part++) begin
      result[part*8 +: 8] = byte_step[part] ? value[part*8 +: 8] - 8'd1 : value[part*8 +: 8];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Register the key at the port

  logic        key_port_valid_q;
  logic [31:0] key_port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_port_valid_q <= 1'b0;
    end else begin
      key_port_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_port_data_q <= key_data;
  end

  // ---------------------------------------------------------------------------
  // Count down the window

  logic [WINDOW_BITS-1:0] window_left_q;
  logic [WINDOW_BITS-1:0] window_len_q;
  logic                   ready_q;
  logic                   epoch_q;
  logic                   win_end_q;
  logic                   window_last;
  logic                   window_end;
  logic                   win_warn;

  assign window_last = window_left_q == WINDOW_BITS'(1);
  assign window_end = window_last & ready_q;
  assign win_warn = window_left_q == WARN_LEFT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_left_q <= STARTUP_LEFT;
      ready_q <= 1'b0;
      epoch_q <= 1'b0;
      win_end_q <= 1'b0;
    end else begin
      if (window_last) begin
        window_left_q <= window_len_q;
        ready_q <= 1'b1;
      end else begin
        window_left_q <= step_down(window_left_q);
      end
      if (window_end) begin
        epoch_q <= ~epoch_q;
      end
      win_end_q <= window_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Accept, drop or count the key

  logic stage1_valid_q;
  logic key_accept;
  logic key_overrun;
  logic key_drop;

  assign key_accept = key_port_valid_q & ready_q & ~stage1_valid_q;
  assign key_overrun = key_port_valid_q & ready_q & stage1_valid_q;
  assign key_drop = key_port_valid_q & ~ready_q;

  // ---------------------------------------------------------------------------
  // Broadcast to the partitions

  // One second stage drives all five partitions. A copy for each would not
  // fit in the top's five scan chains of 400 flops on clk.

  logic [31:0] stage1_data_q;
  logic        stage1_epoch_q;
  logic        stage1_win_end_q;
  logic        stage1_win_warn_q;
  logic        stage2_valid_q;
  logic [31:0] stage2_data_q;
  logic        stage2_epoch_q;
  logic        stage2_win_end_q;
  logic        stage2_win_warn_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_win_end_q <= 1'b0;
      stage1_win_warn_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_win_end_q <= 1'b0;
      stage2_win_warn_q <= 1'b0;
    end else begin
      stage1_valid_q <= key_accept;
      stage1_win_end_q <= win_end_q;
      stage1_win_warn_q <= win_warn;
      stage2_valid_q <= stage1_valid_q;
      stage2_win_end_q <= stage1_win_end_q;
      stage2_win_warn_q <= stage1_win_warn_q;
    end
  end

  // Copy key and epoch without reset
  always_ff @(posedge clk) begin
    stage1_data_q <= key_port_data_q;
    stage1_epoch_q <= epoch_q;
    stage2_data_q <= stage1_data_q;
    stage2_epoch_q <= stage1_epoch_q;
  end

  assign slice_key_valid = stage2_valid_q;
  assign slice_key_data = stage2_data_q;
  assign slice_key_epoch = stage2_epoch_q;
  assign slice_win_end = stage2_win_end_q;
  assign slice_win_warn = stage2_win_warn_q;

  // ---------------------------------------------------------------------------
  // Decode the register writes

  // Register the decoded write strobes to keep the counters' paths short. A
  // write then lands one cycle after reg_write, while the register bus still
  // holds reg_wdata, which changes only at the next access.
  logic write_window_len_q;
  logic write_keys_q;
  logic write_key_overruns_q;
  logic write_key_drops_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_window_len_q <= 1'b0;
      write_keys_q <= 1'b0;
      write_key_overruns_q <= 1'b0;
      write_key_drops_q <= 1'b0;
    end else begin
      write_window_len_q <= reg_write & (reg_offset == OFFSET_WINDOW_LEN);
      write_keys_q <= reg_write & (reg_offset == OFFSET_KEYS);
      write_key_overruns_q <= reg_write & (reg_offset == OFFSET_KEY_OVERRUNS);
      write_key_drops_q <= reg_write & (reg_offset == OFFSET_KEY_DROPS);
    end
  end

  // ---------------------------------------------------------------------------
  // Hold the window length

  logic                   window_len_enable;
  logic                   window_len_clk;
  logic [WINDOW_BITS-1:0] window_len_written;

  assign window_len_enable = write_window_len_q | ~rst_n;

  // Raise short lengths to the minimum
  always_comb begin
    if (reg_wdata[WINDOW_BITS-1:0] < WINDOW_MIN) begin
      window_len_written = WINDOW_MIN;
    end else begin
      window_len_written = reg_wdata[WINDOW_BITS-1:0];
    end
  end

  hhd_clock_gate u_window_len_gate (
    .clk         (clk),
    .enable      (window_len_enable),
    .test_enable (scan_en),
    .gated_clk   (window_len_clk)
  );

  always_ff @(posedge window_len_clk) begin
    if (!rst_n) begin
      window_len_q <= WINDOW_RESET;
    end else begin
      window_len_q <= window_len_written;
    end
  end

  // ---------------------------------------------------------------------------
  // Count keys and windows

  logic [31:0] keys_q;
  logic [31:0] key_overruns_q;
  logic [31:0] key_drops_q;
  logic [31:0] windows_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_q <= '0;
      key_overruns_q <= '0;
      key_drops_q <= '0;
      windows_q <= '0;
    end else begin
      if (write_keys_q) begin
        keys_q <= reg_wdata;
      end else if (key_accept) begin
        keys_q <= saturate_increment(keys_q);
      end

      if (write_key_overruns_q) begin
        key_overruns_q <= reg_wdata;
      end else if (key_overrun) begin
        key_overruns_q <= saturate_increment(key_overruns_q);
      end

      if (write_key_drops_q) begin
        key_drops_q <= reg_wdata;
      end else if (key_drop) begin
        key_drops_q <= saturate_increment(key_drops_q);
      end

      if (window_end) begin
        windows_q <= saturate_increment(windows_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Select the read data

  always_comb begin
    case (reg_offset)
      OFFSET_ID: reg_rdata = TOP_ID;
      OFFSET_STATUS: reg_rdata = {30'd0, epoch_q, ready_q};
      OFFSET_WINDOW_LEN: reg_rdata = {8'd0, window_len_q};
      OFFSET_KEYS: reg_rdata = keys_q;
      OFFSET_KEY_OVERRUNS: reg_rdata = key_overruns_q;
      OFFSET_KEY_DROPS: reg_rdata = key_drops_q;
      OFFSET_WINDOWS: reg_rdata = windows_q;
      default: reg_rdata = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Check the key spacing

  // Check only once the pin has released the reset, since the first edge can come before the
  // synchronizer has cleared a register that started at an arbitrary value
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(stage1_valid_q && stage2_valid_q))
        else $error("hhd_top_key: keys on two consecutive cycles reach the slices");
    end
  end

endmodule
