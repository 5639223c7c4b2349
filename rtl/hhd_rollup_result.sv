// Discounted count, heavy-hitter test and term

module hhd_rollup_result
  import hhd_pkg::*;
#(
  localparam int TermBits = 25,
  localparam int SumBits = 27
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      shift,
  input  logic [1:0]                exit_level,
  input  logic [SET_BITS-1:0]       exit_row,
  input  logic                      exit_valid,
  input  logic [31:0]               exit_prefix,
  input  logic [COUNT_BITS-1:0]     exit_count,
  input  logic [7:0]                exit_error,
  input  logic signed [SumBits-1:0] exit_sum,
  input  logic [COUNT_BITS-1:0]     threshold [LEVELS],
  input  logic                      end_sent,
  output logic                      write_valid,
  output logic                      write_macro,
  output logic [7:0]                write_address,
  output logic [63:0]               write_data,
  output logic                      push,
  output logic [1:0]                push_level,
  output logic [SET_BITS-1:0]       push_row,
  output logic [31:0]               push_prefix,
  output logic [COUNT_BITS-1:0]     push_count,
  output logic                      retire,
  output logic                      idle,
  output logic [15:0]               heavy_count
);

  // Wide enough for count less sum and lower bound less sum
  localparam int WideBits = SumBits + 1;

  // Exit stage, the word that left the last cell
  logic                      out_valid;
  logic                      out_real;
  logic [1:0]                out_level;
  logic [SET_BITS-1:0]       out_row;
  logic [31:0]               out_prefix;
  logic [COUNT_BITS-1:0]     out_count;
  logic [7:0]                out_error;
  logic signed [SumBits-1:0] out_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_real <= 1'b0;
      out_level <= '0;
      out_row <= '0;
      out_prefix <= '0;
      out_count <= '0;
      out_error <= '0;
      out_sum <= '0;
    end else begin
      out_valid <= shift;
      out_real <= shift & exit_valid;
      out_level <= exit_level;
      out_row <= exit_row;
      out_prefix <= exit_prefix;
      out_count <= exit_count;
      out_error <= exit_error;
      out_sum <= exit_sum;
    end
  end

  // Lower bound, raw discounted count and baseline row
  logic [COUNT_BITS:0]        lower_raw;
  logic [COUNT_BITS-1:0]      lower;
  logic signed [WideBits-1:0] discount_raw;
  logic [SET_BITS-1:0]        hashed_row;

  assign lower_raw = {1'b0, out_count} - {{(COUNT_BITS - 14){1'b0}}, out_error, 7'b0};
  assign discount_raw = WideBits'({1'b0, out_count}) - WideBits'(out_sum);
  assign hashed_row = SET_BITS'(prefix_hash(out_prefix));

  always_comb begin
    if (out_error == ERROR_UNKNOWN || lower_raw[COUNT_BITS]) begin
      lower = '0;
    end else begin
      lower = lower_raw[COUNT_BITS-1:0];
    end
  end

  logic                       bound_valid;
  logic                       bound_real;
  logic [1:0]                 bound_level;
  logic [SET_BITS-1:0]        bound_row;
  logic [SET_BITS-1:0]        bound_hash;
  logic [31:0]                bound_prefix;
  logic [COUNT_BITS-1:0]      bound_lower;
  logic signed [WideBits-1:0] bound_discount;
  logic signed [SumBits-1:0]  bound_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_valid <= 1'b0;
      bound_real <= 1'b0;
      bound_level <= '0;
      bound_row <= '0;
      bound_hash <= '0;
      bound_prefix <= '0;
      bound_lower <= '0;
      bound_discount <= '0;
      bound_sum <= '0;
    end else begin
      bound_valid <= out_valid;
      bound_real <= out_real;
      bound_level <= out_level;
      bound_row <= out_row;
      bound_hash <= hashed_row;
      bound_prefix <= out_prefix;
      bound_lower <= lower;
      bound_discount <= discount_raw;
      bound_sum <= out_sum;
    end
  end

  // Clamp the discounted count, test it and form the raw term
  logic                       negative;
  logic                       above_max;
  logic [COUNT_BITS-1:0]      discount;
  logic                       reaches;
  logic                       heavy;
  logic [COUNT_BITS-1:0]      level_threshold;
  logic signed [WideBits-1:0] term_raw;

  assign level_threshold = threshold[bound_level];
  assign negative = bound_discount[WideBits-1];
  assign above_max = ~negative & (|bound_discount[WideBits-2:COUNT_BITS]);
  assign reaches = bound_discount[COUNT_BITS-1:0] >= level_threshold;
  assign term_raw = WideBits'({1'b0, bound_lower}) - WideBits'(bound_sum);

  always_comb begin
    if (negative) begin
      discount = '0;
      heavy = level_threshold == '0;
    end else if (above_max) begin
      discount = COUNT_MAX;
      heavy = 1'b1;
    end else begin
      discount = bound_discount[COUNT_BITS-1:0];
      heavy = reaches;
    end
  end

  logic                       final_valid;
  logic                       final_real;
  logic                       final_heavy;
  logic [1:0]                 final_level;
  logic [SET_BITS-1:0]        final_row;
  logic [SET_BITS-1:0]        final_hash;
  logic [31:0]                final_prefix;
  logic [COUNT_BITS-1:0]      final_discount;
  logic signed [WideBits-1:0] final_term;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
      final_real <= 1'b0;
      final_heavy <= 1'b0;
      final_level <= '0;
      final_row <= '0;
      final_hash <= '0;
      final_prefix <= '0;
      final_discount <= '0;
      final_term <= '0;
    end else begin
      final_valid <= bound_valid;
      final_real <= bound_real;
      final_heavy <= bound_real & heavy;
      final_level <= bound_level;
      final_row <= bound_row;
      final_hash <= bound_hash;
      final_prefix <= bound_prefix;
      final_discount <= discount;
      final_term <= term_raw;
    end
  end

  // Saturate the term to its stored width
  logic signed [TermBits-1:0] term;
  logic                       term_fits;

  assign term_fits = final_term[WideBits-1:TermBits-1] == '0 || final_term[WideBits-1:TermBits-1] == '1;

  always_comb begin
    if (term_fits) begin
      term = final_term[TermBits-1:0];
    end else begin
      term = {final_term[WideBits-1], {(TermBits - 1){~final_term[WideBits-1]}}};
    end
  end

  // Write back the levels that a coarser level streams, level 0 has none
  assign write_valid = final_real & (final_level != 2'd0);
  assign write_macro = final_level[1];
  assign write_address = {final_level[0], final_row};
  assign write_data = {final_prefix, term, final_heavy, 6'b0};

  // Heavy hitters go on to the baseline compare
  assign push = final_heavy;
  assign push_level = final_level;
  assign push_row = final_hash;
  assign push_prefix = final_prefix;
  assign push_count = final_discount;
  assign retire = final_valid & ~final_heavy;
  assign idle = ~out_valid & ~bound_valid & ~final_valid;

  // Heavy hitters of the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      heavy_count <= '0;
    end else if (end_sent) begin
      heavy_count <= '0;
    end else if (final_heavy) begin
      heavy_count <= heavy_count + 1'b1;
    end
  end

endmodule
