// Collection and sequencer against the changed sequencer
module proof_m96
  import hhd_pkg::*;
#(
  localparam int EntryBits = 32 + COUNT_BITS + 8 + 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 end_sent,
  input  logic [LEVELS-1:0]    empty,
  input  logic [EntryBits-1:0] head [LEVELS],
  input  logic                 clear_done,
  input  logic [5:0]           prefix_len [LEVELS],
  input  logic [1:0]           write_busy,
  input  logic                 result_retire,
  input  logic                 baseline_pop,
  input  logic                 downstream_idle
);

  // Gold copy
  logic a_collecting, a_processing, a_read_valid, a_read_macro, a_array_run, a_shift, a_stream_enter;
  logic a_entry_macro, a_entry_valid, a_end_ready;
  logic [7:0] a_read_address;
  logic [1:0] a_exit_level;
  logic [SET_BITS-1:0] a_exit_row;
  logic [31:0] a_stream_mask;
  logic [LEVELS-1:0] a_pop, a_region_drop, a_markers_in;
  logic a_write_valid [2];
  logic [7:0] a_write_address [2];
  logic [63:0] a_write_data [2];
  logic a_dropped, a_forced, a_overflow;
  logic [9:0] a_lost;
  logic [7:0] a_level_count [LEVELS];

  hhd_rollup_collect gold_collect (.clk, .reset_n, .enable(a_collecting), .end_sent, .empty, .head, .pop(a_pop),
    .write_valid(a_write_valid), .write_address(a_write_address), .write_data(a_write_data),
    .region_drop(a_region_drop), .markers_in(a_markers_in), .dropped(a_dropped), .forced(a_forced),
    .overflow(a_overflow), .lost(a_lost), .level_count(a_level_count));

  hhd_rollup_sequencer gold (.clk, .reset_n, .clear_done, .markers_in(a_markers_in), .level_count(a_level_count),
    .prefix_len, .write_busy, .result_retire, .baseline_pop, .downstream_idle, .end_sent,
    .collecting(a_collecting), .processing(a_processing), .read_valid(a_read_valid), .read_macro(a_read_macro),
    .read_address(a_read_address), .array_run(a_array_run), .shift(a_shift), .stream_enter(a_stream_enter),
    .entry_macro(a_entry_macro), .entry_valid(a_entry_valid), .exit_level(a_exit_level), .exit_row(a_exit_row),
    .stream_mask(a_stream_mask), .end_ready(a_end_ready));

  // Mutant copy
  logic b_collecting, b_processing, b_read_valid, b_read_macro, b_array_run, b_shift, b_stream_enter;
  logic b_entry_macro, b_entry_valid, b_end_ready;
  logic [7:0] b_read_address;
  logic [1:0] b_exit_level;
  logic [SET_BITS-1:0] b_exit_row;
  logic [31:0] b_stream_mask;
  logic [LEVELS-1:0] b_pop, b_region_drop, b_markers_in;
  logic b_write_valid [2];
  logic [7:0] b_write_address [2];
  logic [63:0] b_write_data [2];
  logic b_dropped, b_forced, b_overflow;
  logic [9:0] b_lost;
  logic [7:0] b_level_count [LEVELS];

  hhd_rollup_collect gate_collect (.clk, .reset_n, .enable(b_collecting), .end_sent, .empty, .head, .pop(b_pop),
    .write_valid(b_write_valid), .write_address(b_write_address), .write_data(b_write_data),
    .region_drop(b_region_drop), .markers_in(b_markers_in), .dropped(b_dropped), .forced(b_forced),
    .overflow(b_overflow), .lost(b_lost), .level_count(b_level_count));

  hhd_rollup_sequencer_gate gate (.clk, .reset_n, .clear_done, .markers_in(b_markers_in),
    .level_count(b_level_count), .prefix_len, .write_busy, .result_retire, .baseline_pop, .downstream_idle,
    .end_sent, .collecting(b_collecting), .processing(b_processing), .read_valid(b_read_valid),
    .read_macro(b_read_macro), .read_address(b_read_address), .array_run(b_array_run), .shift(b_shift),
    .stream_enter(b_stream_enter), .entry_macro(b_entry_macro), .entry_valid(b_entry_valid),
    .exit_level(b_exit_level), .exit_row(b_exit_row), .stream_mask(b_stream_mask), .end_ready(b_end_ready));

  // Helper: the gold copy's first level one cycle back, and whether that cycle collected without starting
  logic [2:0] previous_first;
  logic       previous_waiting;

  always_ff @(posedge clk) begin
    previous_first <= gold.first_level;
    previous_waiting <= reset_n && gold.phase == 3'd0 && !(clear_done && (&a_markers_in));
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic same_outputs;
  logic same_state;
  logic same_all;

  always_comb begin
    // Outputs the roll-up uses, the read and entry selects only with their strobes (the discount cells take
    // the entry only on a shift or a stream step)
    same_outputs = a_collecting == b_collecting && a_processing == b_processing && a_read_valid == b_read_valid
                   && (!a_read_valid || (a_read_macro == b_read_macro && a_read_address == b_read_address))
                   && a_array_run == b_array_run && a_shift == b_shift && a_stream_enter == b_stream_enter
                   && (!(a_shift || a_stream_enter) || a_entry_macro == b_entry_macro)
                   && (!a_shift || a_entry_valid == b_entry_valid) && a_exit_level == b_exit_level && a_exit_row == b_exit_row
                   && a_stream_mask == b_stream_mask && a_end_ready == b_end_ready
                   && a_pop == b_pop && a_region_drop == b_region_drop && a_markers_in == b_markers_in
                   && a_dropped == b_dropped && a_forced == b_forced && a_overflow == b_overflow && a_lost == b_lost;
    for (int m = 0; m < 2; m++) begin
      same_outputs &= a_write_valid[m] == b_write_valid[m] && a_write_address[m] == b_write_address[m]
                      && a_write_data[m] == b_write_data[m];
    end
    for (int l = 0; l < LEVELS; l++) begin
      same_outputs &= a_level_count[l] == b_level_count[l];
    end

    // Registers alike, the load level and its mask aside while collecting
    same_state = gold.phase == gate.phase && gold.step == gate.step && gold.load_valid == gate.load_valid
                 && gold.load_pass == gate.load_pass && gold.array_level == gate.array_level
                 && gold.array_pass == gate.array_pass && gold.stream_level == gate.stream_level
                 && gold.stream_row == gate.stream_row && gold.drain_count == gate.drain_count
                 && gold.stream_mask == gate.stream_mask && gold.reserve == gate.reserve
                 && gold_collect.second_last[0] == gate_collect.second_last[0]
                 && gold_collect.second_last[1] == gate_collect.second_last[1]
                 && (gold.phase == 3'd0 || gold.load_level == gate.load_level)
                 && (gold.phase == 3'd0 || gold.phase == 3'd4 || (gold.phase == 3'd1 && gold.step == '0)
                     || gold.load_mask == gate.load_mask)
                 && (gold.phase != 3'd0 || !(gold.token_valid[0] || gold.token_valid[1] || gold.token_valid[2]))
                 && (!(gold.phase == 3'd0 && previous_waiting) || gate.load_level == previous_first[1:0]);
    for (int t = 0; t < 3; t++) begin
      same_state &= gold.token_valid[t] == gate.token_valid[t] && gold.token_stream[t] == gate.token_stream[t]
                    && gold.token_level[t] == gate.token_level[t]
                    && gold.token_row[t] == gate.token_row[t]
                    && (!gold.token_valid[t] || (gold.token_macro[t] == gate.token_macro[t]
                                                 && gold.token_data[t] == gate.token_data[t]));
    end

    same_all = gold.load_level == gate.load_level && gold.load_mask == gate.load_mask;
    for (int t = 0; t < 3; t++) begin
      same_all &= gold.token_macro[t] == gate.token_macro[t];
    end

    // The report stage sends the end word only while the sequencer offers it
    assume (!end_sent || a_end_ready);

    if (!started) begin
      assume (!reset_n);
    end else begin
      assert (same_state);
      assert (same_outputs);
    end
  end
endmodule
