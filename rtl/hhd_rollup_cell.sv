// Discount array cell

module hhd_rollup_cell
  import hhd_pkg::*;
#(
  localparam int TermBits = 25,
  localparam int SumBits = 27
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       run,
  input  logic                       shift,
  input  logic                       ancestor_valid_in,
  input  logic [31:0]                ancestor_prefix_in,
  input  logic [COUNT_BITS-1:0]      ancestor_count_in,
  input  logic [7:0]                 ancestor_error_in,
  input  logic signed [SumBits-1:0]  sum_in,
  input  logic [31:0]                stream_prefix_in,
  input  logic signed [TermBits-1:0] stream_term_in,
  output logic                       ancestor_valid,
  output logic [31:0]                ancestor_prefix,
  output logic [COUNT_BITS-1:0]      ancestor_count,
  output logic [7:0]                 ancestor_error,
  output logic signed [SumBits-1:0]  sum,
  output logic [31:0]                stream_prefix,
  output logic signed [TermBits-1:0] stream_term
);

  logic signed [TermBits-1:0] addend;
  logic                       sum_high;
  logic                       sum_low;
  logic                       sum_hold;
  logic                       match;
  logic                       ancestor_clk;
  logic                       stream_clk;

  // Gate the ancestor on a shift and the stream while the array runs
  hhd_clock_gate u_ancestor_gate (
    .clk         (clk),
    .enable      (shift | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (ancestor_clk)
  );

  hhd_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (run | shift | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // Ancestor held for the whole stream
  always_ff @(posedge ancestor_clk) begin
    if (!reset_n) begin
      ancestor_valid <= 1'b0;
      ancestor_prefix <= '0;
      ancestor_count <= '0;
      ancestor_error <= '0;
    end else begin
      ancestor_valid <= ancestor_valid_in;
      ancestor_prefix <= ancestor_prefix_in;
      ancestor_count <= ancestor_count_in;
      ancestor_error <= ancestor_error_in;
    end
  end

  // Compare the passing word with the ancestor
  assign match = stream_prefix == ancestor_prefix;

  // Saturate by holding the sum once it is within one term of a limit. The
  // hold is decided from the registers, so it does not wait for the add.
  assign sum_high = ~sum[SumBits-1] & (&sum[SumBits-2:TermBits-1]);
  assign sum_low = sum[SumBits-1] & ~(|sum[SumBits-2:TermBits-1]);
  assign sum_hold = (sum_high & ~addend[TermBits-1]) | (sum_low & addend[TermBits-1]);

  // Stream step and accumulation
  always_ff @(posedge stream_clk) begin
    if (!reset_n) begin
      stream_prefix <= '0;
      stream_term <= '0;
      addend <= '0;
      sum <= '0;
    end else begin
      stream_prefix <= stream_prefix_in;
      stream_term <= stream_term_in;
      addend <= match ? stream_term : '0;
      if (shift) begin
        sum <= sum_in;
      end else if (!sum_hold) begin
        sum <= sum + SumBits'(addend);
      end
    end
  end

endmodule
