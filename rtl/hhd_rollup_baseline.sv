// Baseline compare and update

module hhd_rollup_baseline
  import hhd_pkg::*;
#(
  // Row: {valid 1, prefix 32, baseline 24}
  localparam int RowBits = 1 + 32 + COUNT_BITS
) (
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
  input  logic [63:0]           memory_read_data [2],
  output logic                  memory_enable [2],
  output logic                  memory_write [2],
  output logic [7:0]            memory_address [2],
  output logic [RowBits-1:0]    memory_write_data [2],
  output logic                  popped,
  output logic                  clear_done,
  output logic                  idle,
  output logic                  attack_push,
  output logic [1:0]            attack_level,
  output logic [31:0]           attack_prefix,
  output logic [COUNT_BITS-1:0] attack_count
);

  localparam int QueueDepth = 8;
  localparam int QueuePointerBits = $clog2(QueueDepth);

  // Same as the depth of the report queue
  localparam int ReportQueueDepth = 4;
  localparam int EntryBits = 2 + SET_BITS + 32 + COUNT_BITS;

  localparam int RowValidBit = RowBits - 1;
  localparam int RowPrefixLsb = COUNT_BITS;

  // Clear every row of both macros after reset
  logic [8:0] clear_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_index <= '0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 1'b1;
    end
  end

  assign clear_done = clear_index == 9'(ROLLUP_CLEAR_CYCLES);

  // Queue of heavy hitters
  logic                        pop;
  logic [EntryBits-1:0]        queue [QueueDepth];
  logic [QueuePointerBits-1:0] queue_write;
  logic [QueuePointerBits-1:0] queue_read;
  logic [QueuePointerBits:0]   queue_fill;
  logic [EntryBits-1:0]        head;
  logic [1:0]                  head_level;
  logic [SET_BITS-1:0]         head_row;
  logic [31:0]                 head_prefix;
  logic [COUNT_BITS-1:0]       head_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < QueueDepth; i++) begin
        queue[i] <= '0;
      end
    end else if (push) begin
      queue[queue_write] <= {push_level, push_row, push_prefix, push_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (push & ~pop) begin
        queue_fill <= queue_fill + 1'b1;
      end else if (pop & ~push) begin
        queue_fill <= queue_fill - 1'b1;
      end
    end
  end

  assign head = queue[queue_read];
  assign {head_level, head_row, head_prefix, head_count} = head;

  // Stages from the read to the write
  localparam int Stages = 6;
  localparam int ReadStage = 0;
  localparam int DataStage = 2;
  localparam int StepStage = 4;
  localparam int WriteStage = 5;

  logic                  stage_valid [Stages];
  logic [1:0]            stage_level [Stages];
  logic [SET_BITS-1:0]   stage_row [Stages];
  logic [31:0]           stage_prefix [Stages];
  logic [COUNT_BITS-1:0] stage_count [Stages];

  // Hold a row until the update before it is written
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int s = 0; s < Stages; s++) begin
      if (stage_valid[s] && stage_level[s] == head_level && stage_row[s] == head_row) begin
        hazard = 1'b1;
      end
    end
  end

  // Keep room in the report queue for every compare in flight
  logic [2:0] report_reserve;
  logic       report_room;
  logic       write_now;
  logic       write_conflict;
  logic       stage_retire;

  assign report_room = report_reserve < 3'(ReportQueueDepth);
  assign write_now = stage_valid[WriteStage];
  assign write_conflict = write_now & (stage_level[WriteStage][1] == head_level[1]);
  assign pop = (queue_fill != '0) & clear_done & ~hazard & report_room & ~write_conflict;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_reserve <= '0;
    end else begin
      report_reserve <= report_reserve + 3'(pop) - 3'(stage_retire) - 3'(report_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < Stages; s++) begin
        stage_valid[s] <= 1'b0;
        stage_level[s] <= '0;
        stage_row[s] <= '0;
        stage_prefix[s] <= '0;
        stage_count[s] <= '0;
      end
    end else begin
      stage_valid[ReadStage] <= pop;
      stage_level[ReadStage] <= head_level;
      stage_row[ReadStage] <= head_row;
      stage_prefix[ReadStage] <= head_prefix;
      stage_count[ReadStage] <= head_count;
      for (int s = 1; s < Stages; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_level[s] <= stage_level[s-1];
        stage_row[s] <= stage_row[s-1];
        stage_prefix[s] <= stage_prefix[s-1];
        stage_count[s] <= stage_count[s-1];
      end
    end
  end

  // Read data beside each macro
  logic [RowBits-1:0] read_row [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_row[0] <= '0;
      read_row[1] <= '0;
    end else begin
      read_row[0] <= memory_read_data[0][RowBits-1:0];
      read_row[1] <= memory_read_data[1][RowBits-1:0];
    end
  end

  // Hit, growth limit parts and difference
  logic [RowBits-1:0]    row;
  logic                  row_hit;
  logic [COUNT_BITS-1:0] row_baseline;

  assign row = read_row[stage_level[DataStage][1]];
  assign row_baseline = row[COUNT_BITS-1:0];
  assign row_hit = row[RowValidBit] & (row[RowValidBit-1:RowPrefixLsb] == stage_prefix[DataStage]);

  logic                        bound_hit;
  logic [COUNT_BITS-1:0]       bound_baseline;
  logic [COUNT_BITS-1:0]       bound_growth;
  logic [COUNT_BITS:0]         bound_margin;
  logic signed [COUNT_BITS:0]  bound_difference;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_hit <= 1'b0;
      bound_baseline <= '0;
      bound_growth <= '0;
      bound_margin <= '0;
      bound_difference <= '0;
    end else begin
      bound_hit <= row_hit;
      bound_baseline <= row_baseline;
      bound_growth <= row_baseline >> growth_shift;
      bound_margin <= {1'b0, row_baseline} + {1'b0, attack_margin};
      bound_difference <= {1'b0, stage_count[DataStage]} - {1'b0, row_baseline};
    end
  end

  // Attack limit and smoothing step
  logic                       step_hit;
  logic [COUNT_BITS-1:0]      step_baseline;
  logic [COUNT_BITS+1:0]      step_limit;
  logic [COUNT_BITS-1:0]      step_delta;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_hit <= 1'b0;
      step_baseline <= '0;
      step_limit <= '0;
      step_delta <= '0;
    end else begin
      step_hit <= bound_hit;
      step_baseline <= bound_baseline;
      step_limit <= {1'b0, bound_margin} + {2'b0, bound_growth};
      step_delta <= COUNT_BITS'(bound_difference >>> alpha_shift);
    end
  end

  // Attack decision and new row
  logic                  write_attacked;
  logic [COUNT_BITS-1:0] write_baseline;
  logic                  attacked;
  logic [COUNT_BITS-1:0] next_baseline;

  always_comb begin
    if (step_hit) begin
      attacked = {2'b0, stage_count[StepStage]} > step_limit;
      next_baseline = step_baseline + step_delta;
    end else begin
      attacked = stage_count[StepStage] > new_limit;
      next_baseline = stage_count[StepStage];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_attacked <= 1'b0;
      write_baseline <= '0;
    end else begin
      write_attacked <= attacked;
      write_baseline <= next_baseline;
    end
  end

  assign popped = stage_valid[ReadStage];
  assign attack_push = write_now & write_attacked;
  assign attack_level = stage_level[WriteStage];
  assign attack_prefix = stage_prefix[WriteStage];
  assign attack_count = stage_count[WriteStage];
  assign stage_retire = write_now & ~write_attacked;
  assign idle = (queue_fill == '0) & ~stage_valid[0] & ~stage_valid[1] & ~stage_valid[2]
              & ~stage_valid[3] & ~stage_valid[4] & ~stage_valid[5];

  // Macro requests: clear, then the update, then the read
  for (genvar m = 0; m < 2; m++) begin : gen_port
    logic update_here;
    logic read_here;

    assign update_here = write_now & (stage_level[WriteStage][1] == 1'(m));
    assign read_here = pop & (head_level[1] == 1'(m));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        memory_enable[m] <= 1'b0;
        memory_write[m] <= 1'b0;
        memory_address[m] <= '0;
        memory_write_data[m] <= '0;
      end else if (!clear_done) begin
        memory_enable[m] <= 1'b1;
        memory_write[m] <= 1'b1;
        memory_address[m] <= clear_index[7:0];
        memory_write_data[m] <= '0;
      end else if (update_here) begin
        memory_enable[m] <= 1'b1;
        memory_write[m] <= 1'b1;
        memory_address[m] <= {stage_level[WriteStage][0], stage_row[WriteStage]};
        memory_write_data[m] <= {1'b1, stage_prefix[WriteStage], write_baseline};
      end else if (read_here) begin
        memory_enable[m] <= 1'b1;
        memory_write[m] <= 1'b0;
        memory_address[m] <= {head_level[0], head_row};
      end else begin
        memory_enable[m] <= 1'b0;
        memory_write[m] <= 1'b0;
      end
    end
  end

endmodule
