// Report queue and report port

module hhd_rollup_report
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  win_end,
  input  logic                  rpt_credit,
  input  logic                  attack_push,
  input  logic [1:0]            attack_level,
  input  logic [31:0]           attack_prefix,
  input  logic [COUNT_BITS-1:0] attack_count,
  input  logic                  end_ready,
  input  logic                  dropped,
  input  logic                  forced,
  input  logic                  overflow,
  input  logic [9:0]            lost,
  input  logic [15:0]           heavy_count,
  output logic                  attack_sent,
  output logic                  end_sent,
  output logic                  rpt_valid,
  output logic [RPT_BITS-1:0]   rpt_data
);

  localparam int Depth = 4;
  localparam int PointerBits = $clog2(Depth);
  localparam int EntryBits = 2 + 32 + COUNT_BITS;
  localparam int CreditBits = 3;

  // Attack words waiting for a credit
  logic [EntryBits-1:0]   queue [Depth];
  logic [PointerBits-1:0] queue_write;
  logic [PointerBits-1:0] queue_read;
  logic [PointerBits:0]   queue_fill;
  logic [EntryBits-1:0]   head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < Depth; i++) begin
        queue[i] <= '0;
      end
    end else if (attack_push) begin
      queue[queue_write] <= {attack_level, attack_prefix, attack_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      if (attack_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (attack_sent) begin
        queue_read <= queue_read + 1'b1;
      end
      if (attack_push & ~attack_sent) begin
        queue_fill <= queue_fill + 1'b1;
      end else if (attack_sent & ~attack_push) begin
        queue_fill <= queue_fill - 1'b1;
      end
    end
  end

  assign head = queue[queue_read];

  // One word per credit, attack words before the end word
  logic [CreditBits-1:0] credits;
  logic                  credit_held;

  assign credit_held = credits != '0;
  assign attack_sent = credit_held & (queue_fill != '0);
  assign end_sent = credit_held & (queue_fill == '0) & end_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CreditBits'(RPT_CREDITS);
    end else begin
      credits <= credits - CreditBits'(attack_sent | end_sent) + CreditBits'(rpt_credit);
    end
  end

  // Window number and attack words of the window
  logic [15:0] window_number;
  logic [15:0] window_attacks;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_number <= '0;
      window_attacks <= '0;
    end else if (end_sent) begin
      window_number <= window_number + 1'b1;
      window_attacks <= '0;
    end else if (attack_sent) begin
      window_attacks <= window_attacks + 1'b1;
    end
  end

  // Late once the window after this one has ended. Window k ends with the
  // win_end pulse k, counted from 0, while window_number is k until its end
  // word leaves, so the flag is set when two or more ends are unanswered.
  logic [15:0] ends_seen;
  logic [15:0] ends_unanswered;
  logic        late;

  assign ends_unanswered = ends_seen - window_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ends_seen <= '0;
      late <= 1'b0;
    end else begin
      if (win_end) begin
        ends_seen <= ends_seen + 1'b1;
      end
      late <= ends_unanswered > 16'd1;
    end
  end

  // Port register
  logic [7:0]  word_head;
  logic [55:0] word_tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpt_valid <= 1'b0;
      word_head <= '0;
      word_tail <= '0;
    end else begin
      rpt_valid <= attack_sent | end_sent;
      if (attack_sent) begin
        word_head <= {RPT_TYPE_ATTACK, head[EntryBits-1 -: 2], 4'b0};
        word_tail <= head[EntryBits-3:0];
      end else if (end_sent) begin
        word_head <= {RPT_TYPE_END, dropped, forced, overflow, late, lost[9:8]};
        word_tail <= {lost[7:0], window_number, heavy_count, window_attacks};
      end
    end
  end

  assign rpt_data = {word_head, word_tail};

endmodule
