// Baseline pipeline against the changed copy
module proof_m19
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  push,
  input  logic [1:0]            push_level,
  input  logic [SET_BITS-1:0]   push_row,
  input  logic [31:0]           push_prefix,
  input  logic [COUNT_BITS-1:0] push_count,
  input  logic [2:0]            alpha_shift,
  input  logic [2:0]            growth_shift,
  input  logic [COUNT_BITS-1:0] attack_margin,
  input  logic [COUNT_BITS-1:0] new_limit,
  input  logic                  report_pop,
  input  logic [63:0]           memory_read_data [2]
);
  localparam int RowBits = 1 + 32 + COUNT_BITS;
  logic a_enable [2], b_enable [2], a_write [2], b_write [2];
  logic [7:0] a_address [2], b_address [2];
  logic [RowBits-1:0] a_data [2], b_data [2];
  logic a_popped, b_popped, a_clear, b_clear, a_idle, b_idle, a_push, b_push;
  logic [1:0] a_level, b_level;
  logic [31:0] a_prefix, b_prefix;
  logic [COUNT_BITS-1:0] a_count, b_count;

  hhd_rollup_baseline gold (.clk, .reset_n, .push, .push_level, .push_row, .push_prefix, .push_count,
    .alpha_shift, .growth_shift, .attack_margin, .new_limit, .report_pop, .memory_read_data,
    .memory_enable(a_enable), .memory_write(a_write), .memory_address(a_address), .memory_write_data(a_data),
    .popped(a_popped), .clear_done(a_clear), .idle(a_idle), .attack_push(a_push), .attack_level(a_level),
    .attack_prefix(a_prefix), .attack_count(a_count));

  hhd_rollup_baseline_gate gate (.clk, .reset_n, .push, .push_level, .push_row, .push_prefix, .push_count,
    .alpha_shift, .growth_shift, .attack_margin, .new_limit, .report_pop, .memory_read_data,
    .memory_enable(b_enable), .memory_write(b_write), .memory_address(b_address), .memory_write_data(b_data),
    .popped(b_popped), .clear_done(b_clear), .idle(b_idle), .attack_push(b_push), .attack_level(b_level),
    .attack_prefix(b_prefix), .attack_count(b_count));

  logic same_outputs;
  logic same_state;
  logic same_rows;

  // Both copies start from one common state, whatever it is
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    same_outputs = a_popped == b_popped && a_clear == b_clear && a_idle == b_idle && a_push == b_push
                   && a_level == b_level && a_prefix == b_prefix && a_count == b_count;
    for (int m = 0; m < 2; m++) begin
      same_outputs &= a_enable[m] == b_enable[m] && a_write[m] == b_write[m] && a_address[m] == b_address[m]
                      && a_data[m] == b_data[m];
    end

    // Every register alike, but a pipeline row is compared only while its stage is valid
    same_state = gold.clear_index == gate.clear_index && gold.queue_write == gate.queue_write
                 && gold.queue_read == gate.queue_read && gold.queue_fill == gate.queue_fill
                 && gold.report_reserve == gate.report_reserve && gold.bound_hit == gate.bound_hit
                 && gold.bound_baseline == gate.bound_baseline && gold.bound_growth == gate.bound_growth
                 && gold.bound_margin == gate.bound_margin && gold.bound_difference == gate.bound_difference
                 && gold.step_hit == gate.step_hit && gold.step_baseline == gate.step_baseline
                 && gold.step_limit == gate.step_limit && gold.step_delta == gate.step_delta
                 && gold.write_attacked == gate.write_attacked && gold.write_baseline == gate.write_baseline;
    for (int i = 0; i < 8; i++) begin
      same_state &= gold.queue[i] == gate.queue[i];
    end
    for (int s = 0; s < 6; s++) begin
      same_state &= gold.stage_valid[s] == gate.stage_valid[s] && gold.stage_level[s] == gate.stage_level[s]
                    && gold.stage_prefix[s] == gate.stage_prefix[s] && gold.stage_count[s] == gate.stage_count[s]
                    && (!gold.stage_valid[s] || gold.stage_row[s] == gate.stage_row[s]);
    end
    for (int m = 0; m < 2; m++) begin
      same_state &= gold.read_row[m] == gate.read_row[m];
    end
    same_rows = 1'b1;
    for (int s = 0; s < 6; s++) begin
      same_rows &= gold.stage_row[s] == gate.stage_row[s];
    end
    if (!started) begin
      assume (same_state && same_rows && same_outputs);
    end else begin
      assert (same_state);
      assert (same_outputs);
    end
  end
endmodule
