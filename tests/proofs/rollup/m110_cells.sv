// Discount array with the changed cell at cell 11
module proof_m110
  import hhd_pkg::*;
#(
  parameter bit CheckLemmas = 1'b1,
  localparam int TermBits = 25,
  localparam int SumBits = 27,
  localparam int Cells = DISCOUNT_CELLS,
  localparam int Mutated = 11
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       run,
  input  logic                       shift,
  input  logic                       valid_in,
  input  logic [31:0]                prefix_in,
  input  logic [COUNT_BITS-1:0]      count_in,
  input  logic [7:0]                 error_in,
  input  logic [31:0]                stream_prefix_in,
  input  logic signed [TermBits-1:0] stream_term_in
);

  logic                       a_valid [Cells+1], b_valid [Cells+1];
  logic [31:0]                a_prefix [Cells+1], b_prefix [Cells+1];
  logic [COUNT_BITS-1:0]      a_count [Cells+1], b_count [Cells+1];
  logic [7:0]                 a_error [Cells+1], b_error [Cells+1];
  logic signed [SumBits-1:0]  a_sum [Cells+1], b_sum [Cells+1];
  logic [31:0]                a_stream_prefix [Cells+1], b_stream_prefix [Cells+1];
  logic signed [TermBits-1:0] a_stream_term [Cells+1], b_stream_term [Cells+1];

  assign a_valid[0] = valid_in;
  assign a_prefix[0] = prefix_in;
  assign a_count[0] = count_in;
  assign a_error[0] = error_in;
  assign a_sum[0] = '0;
  assign a_stream_prefix[0] = stream_prefix_in;
  assign a_stream_term[0] = stream_term_in;
  assign b_valid[0] = valid_in;
  assign b_prefix[0] = prefix_in;
  assign b_count[0] = count_in;
  assign b_error[0] = error_in;
  assign b_sum[0] = '0;
  assign b_stream_prefix[0] = stream_prefix_in;
  assign b_stream_term[0] = stream_term_in;

  // Per cell: any difference in the stream registers, the addend and the sum
  logic [Cells-1:0] ancestor_differs;
  logic [Cells-1:0] stream_differs;
  logic [Cells-1:0] addend_differs;
  logic [Cells-1:0] sum_differs;
  logic [Cells-1:0] holds_valid;

  for (genvar k = 0; k < Cells; k++) begin : gen_cell
    hhd_rollup_cell gold (.clk, .reset_n, .scan_en(1'b0), .run, .shift,
      .ancestor_valid_in(a_valid[k]), .ancestor_prefix_in(a_prefix[k]), .ancestor_count_in(a_count[k]),
      .ancestor_error_in(a_error[k]), .sum_in(a_sum[k]), .stream_prefix_in(a_stream_prefix[k]),
      .stream_term_in(a_stream_term[k]), .ancestor_valid(a_valid[k+1]), .ancestor_prefix(a_prefix[k+1]),
      .ancestor_count(a_count[k+1]), .ancestor_error(a_error[k+1]), .sum(a_sum[k+1]),
      .stream_prefix(a_stream_prefix[k+1]), .stream_term(a_stream_term[k+1]));

    if (k == Mutated) begin : gen_mutant
      hhd_rollup_cell_gate gate (.clk, .reset_n, .scan_en(1'b0), .run, .shift,
        .ancestor_valid_in(b_valid[k]), .ancestor_prefix_in(b_prefix[k]), .ancestor_count_in(b_count[k]),
        .ancestor_error_in(b_error[k]), .sum_in(b_sum[k]), .stream_prefix_in(b_stream_prefix[k]),
        .stream_term_in(b_stream_term[k]), .ancestor_valid(b_valid[k+1]), .ancestor_prefix(b_prefix[k+1]),
        .ancestor_count(b_count[k+1]), .ancestor_error(b_error[k+1]), .sum(b_sum[k+1]),
        .stream_prefix(b_stream_prefix[k+1]), .stream_term(b_stream_term[k+1]));
      assign addend_differs[k] = gold.addend != gate.addend;
    end else begin : gen_same
      hhd_rollup_cell gate (.clk, .reset_n, .scan_en(1'b0), .run, .shift,
        .ancestor_valid_in(b_valid[k]), .ancestor_prefix_in(b_prefix[k]), .ancestor_count_in(b_count[k]),
        .ancestor_error_in(b_error[k]), .sum_in(b_sum[k]), .stream_prefix_in(b_stream_prefix[k]),
        .stream_term_in(b_stream_term[k]), .ancestor_valid(b_valid[k+1]), .ancestor_prefix(b_prefix[k+1]),
        .ancestor_count(b_count[k+1]), .ancestor_error(b_error[k+1]), .sum(b_sum[k+1]),
        .stream_prefix(b_stream_prefix[k+1]), .stream_term(b_stream_term[k+1]));
      assign addend_differs[k] = gold.addend != gate.addend;
    end

    assign ancestor_differs[k] = a_valid[k+1] != b_valid[k+1] || a_prefix[k+1] != b_prefix[k+1]
                                 || a_count[k+1] != b_count[k+1] || a_error[k+1] != b_error[k+1];
    assign stream_differs[k] = a_stream_prefix[k+1] != b_stream_prefix[k+1]
                               || a_stream_term[k+1] != b_stream_term[k+1];
    assign sum_differs[k] = a_sum[k+1] != b_sum[k+1];
    assign holds_valid[k] = a_valid[k+1];
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A difference in a cell's stream registers runs ahead of every valid ancestor, and one in its addend
  // or sum belongs to an invalid ancestor
  logic lemmas;
  logic same_exit;

  always_comb begin
    lemmas = ancestor_differs == '0;
    for (int k = 0; k < Cells; k++) begin
      if (k < Mutated) begin
        lemmas &= !stream_differs[k] && !addend_differs[k] && !sum_differs[k];
      end
      if (stream_differs[k]) begin
        for (int i = 0; i < Cells; i++) begin
          if (i >= k - 1) begin
            lemmas &= !holds_valid[i];
          end
        end
      end
      if (addend_differs[k] || sum_differs[k]) begin
        lemmas &= !holds_valid[k];
      end
    end

    // What the result stage takes from the last cell: the valid bit on a shift, the rest of a valid word
    same_exit = !shift || (a_valid[Cells] == b_valid[Cells]
                           && (!a_valid[Cells] || (a_prefix[Cells] == b_prefix[Cells] && a_count[Cells] == b_count[Cells]
                                                    && a_error[Cells] == b_error[Cells] && a_sum[Cells] == b_sum[Cells])));

    if (!started) begin
      assume (!reset_n);
    end else begin
      if (CheckLemmas) begin
        assert (lemmas);
      end
      assert (same_exit);
    end
  end
endmodule
