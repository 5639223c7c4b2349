// Sequencer, candidate ports and discount array against the changed ports
module proof_m98
  import hhd_pkg::*;
#(
  parameter bit CheckLemmas = 1'b1,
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
  input  logic                result_retire,
  input  logic                baseline_pop,
  input  logic                downstream_idle,
  input  logic                end_sent,
  input  logic                result_write,
  input  logic                result_macro,
  input  logic [7:0]          result_address,
  input  logic [63:0]         result_data,
  input  logic                collect_write [2],
  input  logic [7:0]          collect_address [2],
  input  logic [63:0]         collect_data [2],
  input  logic [63:0]         row,
  input  logic [63:0]         cb1_read_data,
  input  logic [63:0]         cb1_word
);

  logic collecting, processing, read_valid, read_macro, array_run, shift, stream_enter, entry_macro, entry_valid;
  logic end_ready;
  logic [7:0] read_address;
  logic [1:0] exit_level;
  logic [SET_BITS-1:0] exit_row;
  logic [31:0] stream_mask;
  logic [1:0] write_busy, b_write_busy;

  hhd_rollup_sequencer u_sequencer (.clk, .reset_n, .clear_done, .markers_in, .level_count, .prefix_len,
    .write_busy, .result_retire, .baseline_pop, .downstream_idle, .end_sent, .collecting, .processing,
    .read_valid, .read_macro, .read_address, .array_run, .shift, .stream_enter, .entry_macro, .entry_valid,
    .exit_level, .exit_row, .stream_mask, .end_ready);

  // Both copies of the candidate ports. The row that CB0 holds at the port's address is one input for both,
  // since the copies keep the same address and contents. The macro reads it on every enabled edge.
  logic        a_enable [2], b_enable [2];
  logic        a_write [2], b_write [2];
  logic [7:0]  a_address [2], b_address [2];
  logic [63:0] a_write_data [2], b_write_data [2];
  logic [63:0] a_read_data [2], b_read_data [2];
  logic [63:0] a_word [2], b_word [2];

  hhd_rollup_candidate_port gold_port (.clk, .reset_n, .result_write, .result_macro, .result_address, .result_data,
    .read_valid, .read_macro, .read_address, .collect_write, .collect_address, .collect_data,
    .candidate_read_data(a_read_data), .write_busy, .candidate_enable(a_enable), .candidate_write(a_write),
    .candidate_address(a_address), .candidate_write_data(a_write_data), .candidate_word(a_word));

  hhd_rollup_candidate_port_gate gate_port (.clk, .reset_n, .result_write, .result_macro, .result_address,
    .result_data, .read_valid, .read_macro, .read_address, .collect_write, .collect_address, .collect_data,
    .candidate_read_data(b_read_data), .write_busy(b_write_busy), .candidate_enable(b_enable),
    .candidate_write(b_write), .candidate_address(b_address), .candidate_write_data(b_write_data),
    .candidate_word(b_word));

  always_ff @(posedge clk) begin
    if (a_enable[0]) begin
      a_read_data[0] <= row;
    end
    if (b_enable[0]) begin
      b_read_data[0] <= row;
    end
  end

  assign a_read_data[1] = cb1_read_data;
  assign b_read_data[1] = cb1_read_data;

  // Both array copies, each fed from its own CB0 word, CB1's word shared
  logic                       a_valid [Cells+1], b_valid [Cells+1];
  logic [31:0]                a_prefix [Cells+1], b_prefix [Cells+1];
  logic [COUNT_BITS-1:0]      a_count [Cells+1], b_count [Cells+1];
  logic [7:0]                 a_error [Cells+1], b_error [Cells+1];
  logic signed [SumBits-1:0]  a_sum [Cells+1], b_sum [Cells+1];
  logic [31:0]                a_stream_prefix [Cells+1], b_stream_prefix [Cells+1];
  logic signed [TermBits-1:0] a_stream_term [Cells+1], b_stream_term [Cells+1];
  logic [63:0]                a_entry, b_entry;

  assign a_entry = entry_macro ? cb1_word : a_word[0];
  assign b_entry = entry_macro ? cb1_word : b_word[0];

  assign a_valid[0] = entry_valid;
  assign a_prefix[0] = a_entry[63:32];
  assign a_count[0] = a_entry[31:8];
  assign a_error[0] = a_entry[7:0];
  assign a_sum[0] = '0;
  assign a_stream_prefix[0] = stream_enter ? a_entry[63:32] & stream_mask : '0;
  assign a_stream_term[0] = (stream_enter & a_entry[6]) ? a_entry[31:7] : '0;
  assign b_valid[0] = entry_valid;
  assign b_prefix[0] = b_entry[63:32];
  assign b_count[0] = b_entry[31:8];
  assign b_error[0] = b_entry[7:0];
  assign b_sum[0] = '0;
  assign b_stream_prefix[0] = stream_enter ? b_entry[63:32] & stream_mask : '0;
  assign b_stream_term[0] = (stream_enter & b_entry[6]) ? b_entry[31:7] : '0;

  logic [Cells-1:0] valid_differs;
  logic [Cells-1:0] ancestor_differs;
  logic [Cells-1:0] stream_differs;
  logic [Cells-1:0] addend_differs;
  logic [Cells-1:0] sum_differs;
  logic [Cells-1:0] holds_valid;
  logic [Cells-1:0] gold_stream_set;

  for (genvar k = 0; k < Cells; k++) begin : gen_cell
    hhd_rollup_cell gold (.clk, .reset_n, .scan_en(1'b0), .run(array_run), .shift,
      .ancestor_valid_in(a_valid[k]), .ancestor_prefix_in(a_prefix[k]), .ancestor_count_in(a_count[k]),
      .ancestor_error_in(a_error[k]), .sum_in(a_sum[k]), .stream_prefix_in(a_stream_prefix[k]),
      .stream_term_in(a_stream_term[k]), .ancestor_valid(a_valid[k+1]), .ancestor_prefix(a_prefix[k+1]),
      .ancestor_count(a_count[k+1]), .ancestor_error(a_error[k+1]), .sum(a_sum[k+1]),
      .stream_prefix(a_stream_prefix[k+1]), .stream_term(a_stream_term[k+1]));
    hhd_rollup_cell gate (.clk, .reset_n, .scan_en(1'b0), .run(array_run), .shift,
      .ancestor_valid_in(b_valid[k]), .ancestor_prefix_in(b_prefix[k]), .ancestor_count_in(b_count[k]),
      .ancestor_error_in(b_error[k]), .sum_in(b_sum[k]), .stream_prefix_in(b_stream_prefix[k]),
      .stream_term_in(b_stream_term[k]), .ancestor_valid(b_valid[k+1]), .ancestor_prefix(b_prefix[k+1]),
      .ancestor_count(b_count[k+1]), .ancestor_error(b_error[k+1]), .sum(b_sum[k+1]),
      .stream_prefix(b_stream_prefix[k+1]), .stream_term(b_stream_term[k+1]));

    assign valid_differs[k] = a_valid[k+1] != b_valid[k+1];
    assign ancestor_differs[k] = a_prefix[k+1] != b_prefix[k+1] || a_count[k+1] != b_count[k+1]
                                 || a_error[k+1] != b_error[k+1];
    assign stream_differs[k] = a_stream_prefix[k+1] != b_stream_prefix[k+1]
                               || a_stream_term[k+1] != b_stream_term[k+1];
    assign addend_differs[k] = gold.addend != gate.addend;
    assign sum_differs[k] = a_sum[k+1] != b_sum[k+1];
    assign holds_valid[k] = a_valid[k+1];
    assign gold_stream_set[k] = a_stream_term[k+1] != '0 || gold.addend != '0;
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A word read for a token: the port's request, then the macro's read register, then the word beside it
  logic [2:0] token_reads;
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      token_reads[t] = u_sequencer.token_valid[t] && (u_sequencer.token_stream[t] || u_sequencer.token_data[t])
                       && !u_sequencer.token_macro[t];
    end
  end

  logic lemmas;
  logic same_exit;

  always_comb begin
    lemmas = a_write[0] == b_write[0] && a_address[0] == b_address[0] && a_write_data[0] == b_write_data[0]
             && (!a_enable[0] || b_enable[0])
             && (!token_reads[0] || (a_enable[0] && !a_write[0]))
             && (!token_reads[1] || a_read_data[0] == b_read_data[0])
             && (!token_reads[2] || a_word[0] == b_word[0]);
    lemmas &= valid_differs == '0 && stream_differs == '0;
    for (int k = 0; k < Cells; k++) begin
      if (ancestor_differs[k] || addend_differs[k] || sum_differs[k]) begin
        lemmas &= !holds_valid[k];
      end
    end

    same_exit = !shift || (a_valid[Cells] == b_valid[Cells]
                           && (!a_valid[Cells] || (a_prefix[Cells] == b_prefix[Cells] && a_count[Cells] == b_count[Cells]
                                                    && a_error[Cells] == b_error[Cells] && a_sum[Cells] == b_sum[Cells])));

    // The end word leaves only while offered, and the array's stream is empty at every shift (proved on
    // its own by the stream-empty proof)
    assume (!end_sent || end_ready);
    assume (!shift || gold_stream_set == '0);

    if (!started) begin
      assume (!reset_n);
    end else begin
      if (CheckLemmas) begin
        assert (lemmas);
      end
      assert (same_exit);
      assert (write_busy == b_write_busy);
    end
  end
endmodule
