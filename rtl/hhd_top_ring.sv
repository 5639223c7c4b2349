// Ring node

module hhd_top_ring
  import hhd_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_rst_n_pin,
  input  logic                     core_rst_n,
  input  logic                     ring_in_valid,
  input  logic [31:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [31:0]              ring_out_data,
  output logic                     request_toggle,
  output logic                     request_write,
  output logic [CFG_ADDR_BITS-1:0] request_addr,
  output logic [31:0]              request_data,
  input  logic                     answer_toggle,
  input  logic [31:0]              answer_data
);

  // Header fields
  localparam int RESPONSE_BIT = 31;
  localparam int WRITE_BIT = 30;
  localparam int HOP_LSB = 24;
  localparam int TAG_LSB = 16;
  localparam int ADDR_LSB = 0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // Addresses 0x100 to 0x1FF belong to no one
  localparam logic [1:0] UNMAPPED_RANGE = 2'b01;

  // Forwarded frames wait in a small buffer while the node sends its own
  // answer. The master leaves two idle cycles after every frame, and the node
  // keeps that gap on its output too. The answer leaves only while the buffer
  // is empty, so it delays the frames behind it by one frame slot at most,
  // and two words always fit.
  localparam int FIFO_DEPTH = 2;
  localparam int FIFO_POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_FILL_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [1:0] FRAME_GAP = 2'd2;

  // ---------------------------------------------------------------------------
  // Register the ring word at the port

  logic        in_valid_q;
  logic [31:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Decode the frame

  logic        in_second_q;
  logic        take_second_q;
  logic        blank_second_q;
  logic        holding_q;
  logic        core_running;
  logic        in_header;
  logic        own_request;
  logic        unmapped;
  logic        accept;
  logic        answer_in_place;
  logic [1:0]  in_place_status;
  logic [3:0]  hop;
  logic        forward_valid;
  logic        forward_first;
  logic [31:0] forward_word;

  // See the core side's reset through a synchronizer of its own
  hhd_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign in_header = in_valid_q & ~in_second_q;
  assign hop = in_data_q[HOP_LSB +: 4];
  assign own_request = ~in_data_q[RESPONSE_BIT] & (hop == 4'd0);
  assign unmapped = in_data_q[ADDR_LSB+8 +: 2] == UNMAPPED_RANGE;
  assign accept = in_header & own_request & ~holding_q & core_running & ~unmapped;
  assign answer_in_place = in_header & own_request & ~accept;
  assign in_place_status = holding_q ? STATUS_BUSY : STATUS_ERROR;

  // Answer an own request that cannot be taken (node busy, address unmapped
  // or core side in reset) in its own slot, with the data word cleared. Take
  // one hop off a foreign request and pass a response unchanged.
  always_comb begin
    if (in_header) begin
      forward_valid = ~accept;
      forward_first = 1'b1;
      if (own_request) begin
        forward_word = {1'b1, in_data_q[WRITE_BIT], in_place_status, 4'd0, in_data_q[TAG_LSB +: 8], 6'd0,
                        in_data_q[ADDR_LSB +: CFG_ADDR_BITS]};
      end else if (!in_data_q[RESPONSE_BIT]) begin
        forward_word = {in_data_q[31:HOP_LSB+4], hop - 4'd1, in_data_q[HOP_LSB-1:0]};
      end else begin
        forward_word = in_data_q;
      end
    end else begin
      forward_valid = in_valid_q & ~take_second_q;
      forward_first = 1'b0;
      forward_word = blank_second_q ? '0 : in_data_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_second_q <= 1'b0;
      take_second_q <= 1'b0;
      blank_second_q <= 1'b0;
    end else begin
      in_second_q <= in_header;
      take_second_q <= accept;
      blank_second_q <= answer_in_place;
    end
  end

  // ---------------------------------------------------------------------------
  // Cross to the core

  logic crossing_rst_n;
  logic answer_toggle_sync;
  logic request_toggle_q;
  logic answer_toggle_q;

  hhd_sync u_answer_sync (
    .clk (ring_clk),
    .d   (answer_toggle),
    .q   (answer_toggle_sync)
  );

  // Hold this half of the crossing in reset while either domain is, so that
  // both toggles restart at 0. The answer toggle passes one register more than
  // the core reset, which therefore always shows before the toggle it clears.
  assign crossing_rst_n = ring_rst_n & core_running;

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      request_toggle_q <= 1'b0;
      answer_toggle_q <= 1'b0;
    end else begin
      if (take_second_q) begin
        request_toggle_q <= ~request_toggle_q;
      end
      answer_toggle_q <= answer_toggle_sync;
    end
  end

  assign request_toggle = request_toggle_q;

  // ---------------------------------------------------------------------------
  // Keep the owed answer

  // Only a ring reset clears this record, so an access that a core reset
  // cancels is still answered, with status error.
  logic                     waiting_q;
  logic                     answer_q;
  logic                     answer_error_q;
  logic                     answer_second_q;
  logic                     access_write_q;
  logic [CFG_ADDR_BITS-1:0] access_addr_q;
  logic [7:0]               access_tag_q;
  logic [31:0]              access_data_q;
  logic                     answer_done;
  logic                     answer_cancel;
  logic                     send_answer;
  logic [31:0]              answer_header;

  assign answer_done = waiting_q & core_running & (answer_toggle_q == request_toggle_q);
  assign answer_cancel = (waiting_q | take_second_q) & ~core_running;
  assign answer_header = {1'b1, access_write_q, 1'b0, answer_error_q, 4'd0, access_tag_q, 6'd0, access_addr_q};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding_q <= 1'b0;
      waiting_q <= 1'b0;
      answer_q <= 1'b0;
      answer_error_q <= 1'b0;
      answer_second_q <= 1'b0;
    end else begin
      if (accept) begin
        holding_q <= 1'b1;
      end else if (send_answer) begin
        holding_q <= 1'b0;
      end

      if (take_second_q && core_running) begin
        waiting_q <= 1'b1;
      end else if (answer_done || answer_cancel) begin
        waiting_q <= 1'b0;
      end

      if (answer_done || answer_cancel) begin
        answer_q <= 1'b1;
        answer_error_q <= answer_cancel;
      end else if (send_answer) begin
        answer_q <= 1'b0;
      end

      answer_second_q <= send_answer;
    end
  end

  // Keep the request still while it crosses, then the answer data
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write_q <= in_data_q[WRITE_BIT];
      access_addr_q <= in_data_q[ADDR_LSB +: CFG_ADDR_BITS];
      access_tag_q <= in_data_q[TAG_LSB +: 8];
    end
    if (answer_cancel) begin
      access_data_q <= '0;
    end else if (take_second_q) begin
      access_data_q <= in_data_q;
    end else if (answer_done) begin
      access_data_q <= answer_data;
    end
  end

  assign request_write = access_write_q;
  assign request_addr = access_addr_q;
  assign request_data = access_data_q;

  // ---------------------------------------------------------------------------
  // Send forwarded frames and answers

  logic [31:0]                  fifo_word_q [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]        fifo_first_q;
  logic [FIFO_POINTER_BITS-1:0] fifo_read_q;
  logic [FIFO_POINTER_BITS-1:0] fifo_write_q;
  logic [FIFO_FILL_BITS-1:0]    fifo_fill_q;
  logic                         fifo_empty;
  logic                         fifo_full;
  logic                         head_first;
  logic                         gap_open;
  logic [1:0]                   gap_q;
  logic                         push;
  logic                         pop;
  logic                         send_valid;
  logic [31:0]                  send_word;
  logic                         out_valid_q;
  logic [31:0]                  out_data_q;

  assign fifo_empty = fifo_fill_q == '0;
  assign fifo_full = fifo_fill_q == FIFO_FILL_BITS'(FIFO_DEPTH);
  assign head_first = fifo_first_q[fifo_read_q];
  assign gap_open = gap_q == FRAME_GAP;

  // Pick the next output word. A frame's second word always follows its
  // header, waiting frames go before the answer, and a header leaves only
  // after the gap.
  always_comb begin
    send_valid = 1'b0;
    send_word = '0;
    send_answer = 1'b0;
    push = forward_valid;
    pop = 1'b0;
    if (answer_second_q) begin
      send_valid = 1'b1;
      send_word = access_data_q;
    end else if (!fifo_empty) begin
      if (!head_first || gap_open) begin
        send_valid = 1'b1;
        send_word = fifo_word_q[fifo_read_q];
        pop = 1'b1;
      end
    end else if (answer_q && gap_open) begin
      send_valid = 1'b1;
      send_word = answer_header;
      send_answer = 1'b1;
    end else if (forward_valid && (!forward_first || gap_open)) begin
      send_valid = 1'b1;
      send_word = forward_word;
      push = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo_word_q[fifo_write_q] <= forward_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fifo_first_q <= '0;
      fifo_read_q <= '0;
      fifo_write_q <= '0;
      fifo_fill_q <= '0;
      gap_q <= FRAME_GAP;
      out_valid_q <= 1'b0;
    end else begin
      if (push) begin
        fifo_first_q[fifo_write_q] <= forward_first;
        fifo_write_q <= fifo_write_q + FIFO_POINTER_BITS'(1);
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + FIFO_POINTER_BITS'(1);
      end
      fifo_fill_q <= fifo_fill_q + FIFO_FILL_BITS'(push) - FIFO_FILL_BITS'(pop);
      if (send_valid) begin
        gap_q <= '0;
      end else if (!gap_open) begin
        gap_q <= gap_q + 2'd1;
      end
      out_valid_q <= send_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data_q <= send_word;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // ---------------------------------------------------------------------------
  // Check that no forwarded word is lost

  // Check only once the pin has released the reset, as in the key input
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_rst_n_pin) begin
      assert (!(push && fifo_full && !pop))
        else $error("hhd_top_ring: forwarded word dropped at a full buffer");
    end
  end

endmodule
