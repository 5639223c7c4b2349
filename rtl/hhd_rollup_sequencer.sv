// Discount pass sequencer

module hhd_rollup_sequencer
  import hhd_pkg::*;
(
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
  output logic                collecting,
  output logic                processing,
  output logic                read_valid,
  output logic                read_macro,
  output logic [7:0]          read_address,
  output logic                array_run,
  output logic                shift,
  output logic                stream_enter,
  output logic                entry_macro,
  output logic                entry_valid,
  output logic [1:0]          exit_level,
  output logic [SET_BITS-1:0] exit_row,
  output logic [31:0]         stream_mask,
  output logic                end_ready
);

  localparam int StepBits = $clog2(DISCOUNT_CELLS);
  localparam int PassBits = SET_BITS - StepBits;
  localparam int TokenStages = 3;

  // Same as the depth of the baseline queue
  localparam int BaselineQueueDepth = 8;

  // Wait this long after the last stream read, so that the first shift comes
  // after the last word's term has reached the sum of the last cell. It is the
  // least that works, and shift and stream reads have the same latency.
  localparam int DrainCycles = DISCOUNT_CELLS;

  typedef enum logic [2:0] {
    COLLECT,
    TRANSFER,
    STREAM,
    DRAIN,
    FINISH
  } phase_t;

  phase_t                phase;
  logic [StepBits-1:0]   step;
  logic                  load_valid;
  logic [1:0]            load_level;
  logic [PassBits-1:0]   load_pass;
  logic [1:0]            array_level;
  logic [PassBits-1:0]   array_pass;
  logic [1:0]            stream_level;
  logic [SET_BITS-1:0]   stream_row;
  logic [4:0]            drain_count;
  logic [3:0]            reserve;
  logic [31:0]           load_mask;

  // Levels with candidates
  logic [LEVELS-1:0] present;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_present
    assign present[l] = level_count[l] != '0;
  end

  // Highest present level below a bound, bound 4 for any
  function automatic logic [2:0] highest_below(input logic [LEVELS-1:0] levels, input logic [2:0] bound);
    logic [2:0] found;
    found = 3'b000;
    for (int l = 0; l < LEVELS; l++) begin
      if (levels[l] && 3'(l) < bound) begin
        found = {1'b1, 2'(l)};
      end
    end
    return found;
  endfunction

  // Levels finer than a level
  function automatic logic [LEVELS-1:0] finer_than(input logic [1:0] level);
    logic [LEVELS-1:0] levels;
    for (int l = 0; l < LEVELS; l++) begin
      levels[l] = 2'(l) > level;
    end
    return levels;
  endfunction

  // Transfer step: load the next pass's ancestor and unload the last pass
  logic [SET_BITS-1:0] load_row;
  logic                load_read;
  logic                reserve_room;
  logic                transfer_issue;
  logic                stream_issue;
  logic                last_step;
  logic                last_pass;
  logic [2:0]          lower_level;
  logic [2:0]          first_level;
  logic [2:0]          stream_first;
  logic [2:0]          stream_next;
  logic                stream_last_row;

  assign load_row = {load_pass, step};
  assign load_read = load_valid & ({1'b0, load_row} < level_count[load_level]);
  assign reserve_room = reserve < 4'(BaselineQueueDepth);
  assign transfer_issue = (phase == TRANSFER) & reserve_room & (~load_read | ~write_busy[load_level[1]]);
  assign stream_issue = (phase == STREAM) & ~write_busy[stream_level[1]];
  assign last_step = step == '1;
  assign last_pass = (load_pass == '1) | ({1'b0, load_pass + 1'b1, StepBits'(0)} >= level_count[load_level]);
  assign lower_level = highest_below(present, {1'b0, load_level});
  assign first_level = highest_below(present, 3'd4);
  assign stream_first = highest_below(present & finer_than(load_level), 3'd4);
  assign stream_next = highest_below(present & finer_than(array_level), {1'b0, stream_level});
  assign stream_last_row = {1'b0, stream_row} + 8'd1 == level_count[stream_level];

  // Read request
  always_comb begin
    if (phase == STREAM) begin
      read_valid = 1'b1;
      read_macro = stream_level[1];
      read_address = {stream_level[0], stream_row};
    end else begin
      read_valid = (phase == TRANSFER) & load_read & reserve_room;
      read_macro = load_level[1];
      read_address = {load_level[0], load_row};
    end
  end

  // Phases
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= COLLECT;
      step <= '0;
      load_valid <= 1'b0;
      load_level <= '0;
      load_pass <= '0;
      array_level <= '0;
      array_pass <= '0;
      stream_level <= '0;
      stream_row <= '0;
      drain_count <= '0;
      stream_mask <= '0;
    end else begin
      case (phase)
        COLLECT: begin
          if (clear_done & (&markers_in)) begin
            step <= '0;
            load_valid <= first_level[2];
            load_level <= first_level[1:0];
            load_pass <= '0;
            phase <= first_level[2] ? TRANSFER : FINISH;
          end
        end
        TRANSFER: begin
          if (transfer_issue) begin
            step <= step + 1'b1;
          end
          if (transfer_issue & last_step) begin
            array_level <= load_level;
            array_pass <= load_pass;
            if (!last_pass) begin
              load_pass <= load_pass + 1'b1;
            end else begin
              load_valid <= lower_level[2];
              load_level <= lower_level[1:0];
              load_pass <= '0;
            end
            if (!load_valid) begin
              phase <= FINISH;
            end else if (stream_first[2]) begin
              stream_level <= stream_first[1:0];
              stream_row <= '0;
              stream_mask <= load_mask;
              phase <= STREAM;
            end
          end
        end
        STREAM: begin
          if (stream_issue) begin
            if (!stream_last_row) begin
              stream_row <= stream_row + 1'b1;
            end else if (stream_next[2]) begin
              stream_level <= stream_next[1:0];
              stream_row <= '0;
            end else begin
              drain_count <= 5'(DrainCycles);
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            phase <= TRANSFER;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        FINISH: begin
          if (end_sent) begin
            phase <= COLLECT;
          end
        end
        default: begin
          phase <= COLLECT;
        end
      endcase
    end
  end

  // Mask of the loading level, ready long before its stream starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_mask <= '0;
    end else begin
      load_mask <= prefix_mask(prefix_len[load_level]);
    end
  end

  // Results on their way to the baseline queue, one per transfer step
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve <= '0;
    end else begin
      reserve <= reserve + 4'(transfer_issue) - 4'(result_retire) - 4'(baseline_pop);
    end
  end

  // Read tokens, in step with the macro read latency
  logic                token_valid [TokenStages];
  logic                token_stream [TokenStages];
  logic                token_data [TokenStages];
  logic                token_macro [TokenStages];
  logic [1:0]          token_level [TokenStages];
  logic [SET_BITS-1:0] token_row [TokenStages];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int t = 0; t < TokenStages; t++) begin
        token_valid[t] <= 1'b0;
        token_stream[t] <= 1'b0;
        token_data[t] <= 1'b0;
        token_macro[t] <= 1'b0;
        token_level[t] <= '0;
        token_row[t] <= '0;
      end
    end else begin
      token_valid[0] <= transfer_issue | stream_issue;
      token_stream[0] <= stream_issue;
      token_data[0] <= stream_issue | load_read;
      token_macro[0] <= read_macro;
      token_level[0] <= array_level;
      token_row[0] <= {array_pass, step};
      for (int t = 1; t < TokenStages; t++) begin
        token_valid[t] <= token_valid[t-1];
        token_stream[t] <= token_stream[t-1];
        token_data[t] <= token_data[t-1];
        token_macro[t] <= token_macro[t-1];
        token_level[t] <= token_level[t-1];
        token_row[t] <= token_row[t-1];
      end
    end
  end

  localparam int Last = TokenStages - 1;

  assign shift = token_valid[Last] & ~token_stream[Last];
  assign stream_enter = token_valid[Last] & token_stream[Last];
  assign entry_macro = token_macro[Last];
  assign entry_valid = token_data[Last];
  assign exit_level = token_level[Last];
  assign exit_row = token_row[Last];

  assign collecting = phase == COLLECT;
  assign processing = phase != COLLECT;
  assign array_run = (phase == TRANSFER) | (phase == STREAM) | (phase == DRAIN);
  assign end_ready = (phase == FINISH) & ~token_valid[0] & ~token_valid[1] & ~token_valid[2] & downstream_idle;

endmodule
