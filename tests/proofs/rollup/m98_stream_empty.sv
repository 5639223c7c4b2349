// Stream registers of the discount array empty at every shift
module proof_stream_empty
  import hhd_pkg::*;
#(
  parameter bit FromReset = 1'b1,
  localparam int TermBits = 25,
  localparam int SumBits = 27,
  localparam int Cells = DISCOUNT_CELLS
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                clear_done,
  input  logic [LEVELS-1:0]   markers_in,
  input  logic [7:0]          level_count [LEVELS],
  input  logic [5:0]          prefix_len [LEVELS],
  input  logic [1:0]          write_busy,
  input  logic                result_retire,
  input  logic                baseline_pop,
  input  logic                downstream_idle,
  input  logic                end_sent,
  input  logic [63:0]         entry_word,
  input  logic                ancestor_valid_in,
  input  logic [31:0]         ancestor_prefix_in
);

  logic collecting, processing, read_valid, read_macro, array_run, shift, stream_enter, entry_macro, entry_valid;
  logic end_ready;
  logic [7:0] read_address;
  logic [1:0] exit_level;
  logic [SET_BITS-1:0] exit_row;
  logic [31:0] stream_mask;

  hhd_rollup_sequencer u_sequencer (.clk, .reset_n, .clear_done, .markers_in, .level_count, .prefix_len,
    .write_busy, .result_retire, .baseline_pop, .downstream_idle, .end_sent, .collecting, .processing,
    .read_valid, .read_macro, .read_address, .array_run, .shift, .stream_enter, .entry_macro, .entry_valid,
    .exit_level, .exit_row, .stream_mask, .end_ready);

  // Array entry as the roll-up forms it
  logic                       chain_valid [Cells+1];
  logic [31:0]                chain_prefix [Cells+1];
  logic [COUNT_BITS-1:0]      chain_count [Cells+1];
  logic [7:0]                 chain_error [Cells+1];
  logic signed [SumBits-1:0]  chain_sum [Cells+1];
  logic [31:0]                chain_stream_prefix [Cells+1];
  logic signed [TermBits-1:0] chain_stream_term [Cells+1];

  assign chain_valid[0] = ancestor_valid_in;
  assign chain_prefix[0] = ancestor_prefix_in;
  assign chain_count[0] = '0;
  assign chain_error[0] = '0;
  assign chain_sum[0] = '0;
  assign chain_stream_prefix[0] = stream_enter ? entry_word[63:32] & stream_mask : '0;
  assign chain_stream_term[0] = (stream_enter & entry_word[6]) ? entry_word[31:7] : '0;

  logic [Cells-1:0] term_set;

  for (genvar k = 0; k < Cells; k++) begin : gen_cell
    hhd_rollup_cell u_cell (.clk, .reset_n, .scan_en(1'b0), .run(array_run), .shift,
      .ancestor_valid_in(chain_valid[k]), .ancestor_prefix_in(chain_prefix[k]), .ancestor_count_in(chain_count[k]),
      .ancestor_error_in(chain_error[k]), .sum_in(chain_sum[k]), .stream_prefix_in(chain_stream_prefix[k]),
      .stream_term_in(chain_stream_term[k]), .ancestor_valid(chain_valid[k+1]), .ancestor_prefix(chain_prefix[k+1]),
      .ancestor_count(chain_count[k+1]), .ancestor_error(chain_error[k+1]), .sum(chain_sum[k+1]),
      .stream_prefix(chain_stream_prefix[k+1]), .stream_term(chain_stream_term[k+1]));
    assign term_set[k] = chain_stream_term[k+1] != '0 || u_cell.addend != '0;
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!end_sent || end_ready);
    if (!started) begin
      if (FromReset) begin
        assume (!reset_n);
      end
    end else begin
      assert (!shift || term_set == '0);
    end
  end
endmodule
