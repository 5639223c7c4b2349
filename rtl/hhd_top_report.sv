// Report output stage

module hhd_top_report
  import hhd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_pin,
  input  logic                in_valid,
  input  logic [RPT_BITS-1:0] in_data,
  output logic                in_credit,
  output logic                rpt_valid,
  output logic [RPT_BITS-1:0] rpt_data,
  input  logic                rpt_ready
);

  localparam int DEPTH = RPT_STAGE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  // Step a buffer pointer, wrapping after the last entry
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST_ENTRY) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  logic [RPT_BITS-1:0]     entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [FILL_BITS-1:0]    fill_q;
  logic                    pop_q;
  logic                    available;
  logic                    output_load;
  logic                    output_take;
  logic                    out_valid_q;
  logic [RPT_BITS-1:0]     out_data_q;
  logic [RPT_BITS-1:0]     head_data;

  // ---------------------------------------------------------------------------
  // Buffer the report words

  // The buffer learns through pop_q, one cycle late, that the output register
  // took a word, so that rpt_ready reaches nothing beyond the output register.
  // Until then that word still counts in fill_q, and the head is the entry
  // after it.
  assign head_pointer = pop_q ? next_pointer(read_pointer_q) : read_pointer_q;
  assign available = fill_q > FILL_BITS'(pop_q);

  // Write the roll-up's words straight into the entries, which serve as the
  // port registers on this side of the boundary
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (in_valid & (write_pointer_q == POINTER_BITS'(entry))) begin
        entry_q[entry] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      read_pointer_q <= head_pointer;
      fill_q <= fill_q + FILL_BITS'(in_valid) - FILL_BITS'(pop_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Offer the word at the port

  // Load when empty or when the word moves at this edge. The port budget
  // leaves 355 ps for rpt_ready, so it drives only this enable and pop_q.
  assign output_load = ~out_valid_q | rpt_ready;
  assign output_take = output_load & available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid_q <= available;
      end
      pop_q <= output_take;
    end
  end

  // Select the head entry
  always_comb begin
    head_data = entry_q[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (head_pointer == POINTER_BITS'(entry)) begin
        head_data = entry_q[entry];
      end
    end
  end

  // Load the data with the valid bit, which qualifies it
  always_ff @(posedge clk) begin
    if (output_load) begin
      out_data_q <= head_data;
    end
  end

  assign rpt_valid = out_valid_q;
  assign rpt_data = out_data_q;

  // Return a credit for each word that leaves the buffer
  assign in_credit = pop_q;

  // ---------------------------------------------------------------------------
  // Check that the credits cover the buffer

  // Check only once the pin has released the reset, as in the key input
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(in_valid && fill_q - FILL_BITS'(pop_q) == FILL_BITS'(DEPTH)))
        else $error("hhd_top_report: report word arrives at a full buffer");
    end
  end

endmodule
