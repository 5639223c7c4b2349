// Roll-up partition

module hhd_rollup
  import hhd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROLLUP_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ROLLUP_CHAINS-1:0]    scan_out,
  input  logic                        win_end,
  input  logic [LEVELS-1:0]           cand_valid,
  input  logic [LEVELS*CAND_BITS-1:0] cand_data,
  output logic [LEVELS-1:0]           cand_credit,
  output logic                        rpt_valid,
  output logic [RPT_BITS-1:0]         rpt_data,
  input  logic                        rpt_credit,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata
);

  localparam int EntryBits = 32 + COUNT_BITS + 8 + 1;
  localparam int WordBits = CAND_BITS - 1;
  localparam int TermBits = 25;
  localparam int SumBits = 27;
  localparam int RowBits = 1 + 32 + COUNT_BITS;

  // Chains are not stitched yet
  assign scan_out = '0;

  // Port registers, without the spare bit 0 of each candidate word
  logic                reset_n;
  logic                win_end_q;
  logic [LEVELS-1:0]   cand_valid_q;
  logic [WordBits-1:0] cand_word_q [LEVELS];
  logic                rpt_credit_q;
  logic                cfg_valid_q;
  logic                cfg_write_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [31:0]         cfg_wdata_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_end_q <= 1'b0;
      cand_valid_q <= '0;
      rpt_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      for (int s = 0; s < LEVELS; s++) begin
        cand_word_q[s] <= '0;
      end
    end else begin
      win_end_q <= win_end;
      cand_valid_q <= cand_valid;
      rpt_credit_q <= rpt_credit;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      for (int s = 0; s < LEVELS; s++) begin
        cand_word_q[s] <= cand_data[CAND_BITS*s+1 +: WordBits];
      end
    end
  end

  // Error in units of 128 rounded up, the saturated error as unknown
  function automatic logic [7:0] error_units(input logic [ERROR_BITS-1:0] error);
    if (error == ERROR_MAX) begin
      return ERROR_UNKNOWN;
    end
    return 8'(({1'b0, error} + (ERROR_BITS + 1)'((1 << ERROR_UNIT_SHIFT) - 1)) >> ERROR_UNIT_SHIFT);
  endfunction

  // Receive buffers
  logic [LEVELS-1:0]    buffer_empty;
  logic [EntryBits-1:0] buffer_head [LEVELS];
  logic [LEVELS-1:0]    buffer_pop;

  for (genvar s = 0; s < LEVELS; s++) begin : gen_buffer
    logic [EntryBits-1:0] entry;

    assign entry = {
      cand_word_q[s][CAND_PREFIX_LSB-1 +: 32],
      cand_word_q[s][CAND_COUNT_LSB-1 +: COUNT_BITS],
      error_units(cand_word_q[s][CAND_ERROR_LSB-1 +: ERROR_BITS]),
      cand_word_q[s][CAND_MARKER_BIT-1]
    };

    hhd_rollup_buffer u_buffer (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (cand_valid_q[s]),
      .push_entry (entry),
      .pop        (buffer_pop[s]),
      .empty      (buffer_empty[s]),
      .head       (buffer_head[s])
    );
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_credit <= '0;
    end else begin
      cand_credit <= buffer_pop;
    end
  end

  // Settings and counters
  logic [2:0]            alpha_shift;
  logic [2:0]            growth_shift;
  logic [COUNT_BITS-1:0] attack_margin;
  logic [COUNT_BITS-1:0] new_limit;
  logic [5:0]            prefix_len [LEVELS];
  logic [COUNT_BITS-1:0] threshold [LEVELS];
  logic                  clear_done;
  logic                  processing;
  logic [LEVELS-1:0]     markers_in;
  logic [LEVELS-1:0]     region_drop;
  logic                  attack_sent;
  logic                  end_sent;

  hhd_rollup_regs u_regs (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid_q),
    .cfg_write     (cfg_write_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .clear_done    (clear_done),
    .processing    (processing),
    .markers_in    (markers_in),
    .region_drop   (region_drop),
    .attack_sent   (attack_sent),
    .end_sent      (end_sent),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .alpha_shift   (alpha_shift),
    .growth_shift  (growth_shift),
    .attack_margin (attack_margin),
    .new_limit     (new_limit),
    .prefix_len    (prefix_len),
    .threshold     (threshold)
  );

  // Collection
  logic       collecting;
  logic       collect_write [2];
  logic [7:0] collect_address [2];
  logic [63:0] collect_data [2];
  logic       dropped;
  logic       forced;
  logic       overflow;
  logic [9:0] lost;
  logic [7:0] level_count [LEVELS];

  hhd_rollup_collect u_collect (
    .clk           (clk),
    .reset_n       (reset_n),
    .enable        (collecting),
    .end_sent      (end_sent),
    .empty         (buffer_empty),
    .head          (buffer_head),
    .pop           (buffer_pop),
    .write_valid   (collect_write),
    .write_address (collect_address),
    .write_data    (collect_data),
    .region_drop   (region_drop),
    .markers_in    (markers_in),
    .dropped       (dropped),
    .forced        (forced),
    .overflow      (overflow),
    .lost          (lost),
    .level_count   (level_count)
  );

  // Sequencer
  logic                read_valid;
  logic                read_macro;
  logic [7:0]          read_address;
  logic [1:0]          write_busy;
  logic                array_run;
  logic                shift;
  logic                stream_enter;
  logic                entry_macro;
  logic                entry_valid;
  logic [1:0]          exit_level;
  logic [SET_BITS-1:0] exit_row;
  logic [31:0]         stream_mask;
  logic                end_ready;
  logic                result_retire;
  logic                result_idle;
  logic                baseline_pop;
  logic                baseline_idle;

  hhd_rollup_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .clear_done      (clear_done),
    .markers_in      (markers_in),
    .level_count     (level_count),
    .prefix_len      (prefix_len),
    .write_busy      (write_busy),
    .result_retire   (result_retire),
    .baseline_pop    (baseline_pop),
    .downstream_idle (result_idle & baseline_idle),
    .end_sent        (end_sent),
    .collecting      (collecting),
    .processing      (processing),
    .read_valid      (read_valid),
    .read_macro      (read_macro),
    .read_address    (read_address),
    .array_run       (array_run),
    .shift           (shift),
    .stream_enter    (stream_enter),
    .entry_macro     (entry_macro),
    .entry_valid     (entry_valid),
    .exit_level      (exit_level),
    .exit_row        (exit_row),
    .stream_mask     (stream_mask),
    .end_ready       (end_ready)
  );

  // Candidate macros: write-back first, then the sequencer, then collection
  logic        result_write;
  logic        result_macro;
  logic [7:0]  result_address;
  logic [63:0] result_data;
  logic        candidate_enable [2];
  logic        candidate_write [2];
  logic [7:0]  candidate_address [2];
  logic [63:0] candidate_write_data [2];
  logic [63:0] candidate_read_data [2];
  logic [63:0] candidate_word [2];

  for (genvar m = 0; m < 2; m++) begin : gen_candidate_port
    logic write_here;
    logic read_here;

    assign write_here = result_write & (result_macro == 1'(m));
    assign read_here = read_valid & (read_macro == 1'(m));
    assign write_busy[m] = write_here;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate_enable[m] <= 1'b0;
        candidate_write[m] <= 1'b0;
        candidate_address[m] <= '0;
        candidate_write_data[m] <= '0;
      end else if (write_here) begin
        candidate_enable[m] <= 1'b1;
        candidate_write[m] <= 1'b1;
        candidate_address[m] <= result_address;
        candidate_write_data[m] <= result_data;
      end else if (read_here) begin
        candidate_enable[m] <= 1'b1;
        candidate_write[m] <= 1'b0;
        candidate_address[m] <= read_address;
      end else if (collect_write[m]) begin
        candidate_enable[m] <= 1'b1;
        candidate_write[m] <= 1'b1;
        candidate_address[m] <= collect_address[m];
        candidate_write_data[m] <= collect_data[m];
      end else begin
        candidate_enable[m] <= 1'b0;
        candidate_write[m] <= 1'b0;
      end
    end

    // Read data beside the macro
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate_word[m] <= '0;
      end else begin
        candidate_word[m] <= candidate_read_data[m];
      end
    end
  end

  hhd_sp_ram u_cb0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (candidate_enable[0]),
    .write      (candidate_write[0]),
    .address    (candidate_address[0]),
    .write_data (candidate_write_data[0]),
    .read_data  (candidate_read_data[0])
  );

  hhd_sp_ram u_cb1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (candidate_enable[1]),
    .write      (candidate_write[1]),
    .address    (candidate_address[1]),
    .write_data (candidate_write_data[1]),
    .read_data  (candidate_read_data[1])
  );

  // Array entry: an ancestor on a shift, a finer heavy hitter's term on a stream step
  logic [63:0] entry_word;

  assign entry_word = candidate_word[entry_macro];

  logic                       chain_valid [DISCOUNT_CELLS+1];
  logic [31:0]                chain_prefix [DISCOUNT_CELLS+1];
  logic [COUNT_BITS-1:0]      chain_count [DISCOUNT_CELLS+1];
  logic [7:0]                 chain_error [DISCOUNT_CELLS+1];
  logic signed [SumBits-1:0]  chain_sum [DISCOUNT_CELLS+1];
  logic [31:0]                chain_stream_prefix [DISCOUNT_CELLS+1];
  logic signed [TermBits-1:0] chain_stream_term [DISCOUNT_CELLS+1];

  assign chain_valid[0] = entry_valid;
  assign chain_prefix[0] = entry_word[63:32];
  assign chain_count[0] = entry_word[31:8];
  assign chain_error[0] = entry_word[7:0];
  assign chain_sum[0] = '0;

  always_comb begin
    if (stream_enter) begin
      chain_stream_prefix[0] = entry_word[63:32] & stream_mask;
    end else begin
      chain_stream_prefix[0] = '0;
    end
    if (stream_enter & entry_word[6]) begin
      chain_stream_term[0] = entry_word[31:7];
    end else begin
      chain_stream_term[0] = '0;
    end
  end

  // Discount array
  for (genvar k = 0; k < DISCOUNT_CELLS; k++) begin : gen_cell
    hhd_rollup_cell u_cell (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .run                (array_run),
      .shift              (shift),
      .ancestor_valid_in  (chain_valid[k]),
      .ancestor_prefix_in (chain_prefix[k]),
      .ancestor_count_in  (chain_count[k]),
      .ancestor_error_in  (chain_error[k]),
      .sum_in             (chain_sum[k]),
      .stream_prefix_in   (chain_stream_prefix[k]),
      .stream_term_in     (chain_stream_term[k]),
      .ancestor_valid     (chain_valid[k+1]),
      .ancestor_prefix    (chain_prefix[k+1]),
      .ancestor_count     (chain_count[k+1]),
      .ancestor_error     (chain_error[k+1]),
      .sum                (chain_sum[k+1]),
      .stream_prefix      (chain_stream_prefix[k+1]),
      .stream_term        (chain_stream_term[k+1])
    );
  end

  // Results
  logic                  push;
  logic [1:0]            push_level;
  logic [SET_BITS-1:0]   push_row;
  logic [31:0]           push_prefix;
  logic [COUNT_BITS-1:0] push_count;
  logic [15:0]           heavy_count;

  hhd_rollup_result u_result (
    .clk           (clk),
    .reset_n       (reset_n),
    .shift         (shift),
    .exit_level    (exit_level),
    .exit_row      (exit_row),
    .exit_valid    (chain_valid[DISCOUNT_CELLS]),
    .exit_prefix   (chain_prefix[DISCOUNT_CELLS]),
    .exit_count    (chain_count[DISCOUNT_CELLS]),
    .exit_error    (chain_error[DISCOUNT_CELLS]),
    .exit_sum      (chain_sum[DISCOUNT_CELLS]),
    .threshold     (threshold),
    .end_sent      (end_sent),
    .write_valid   (result_write),
    .write_macro   (result_macro),
    .write_address (result_address),
    .write_data    (result_data),
    .push          (push),
    .push_level    (push_level),
    .push_row      (push_row),
    .push_prefix   (push_prefix),
    .push_count    (push_count),
    .retire        (result_retire),
    .idle          (result_idle),
    .heavy_count   (heavy_count)
  );

  // Baselines
  logic                  baseline_enable [2];
  logic                  baseline_write [2];
  logic [7:0]            baseline_address [2];
  logic [RowBits-1:0]    baseline_write_data [2];
  logic [63:0]           baseline_read_data [2];
  logic                  attack_push;
  logic [1:0]            attack_level;
  logic [31:0]           attack_prefix;
  logic [COUNT_BITS-1:0] attack_count;

  hhd_rollup_baseline u_baseline (
    .clk               (clk),
    .reset_n           (reset_n),
    .push              (push),
    .push_level        (push_level),
    .push_row          (push_row),
    .push_prefix       (push_prefix),
    .push_count        (push_count),
    .alpha_shift       (alpha_shift),
    .growth_shift      (growth_shift),
    .attack_margin     (attack_margin),
    .new_limit         (new_limit),
    .report_pop        (attack_sent),
    .memory_read_data  (baseline_read_data),
    .memory_enable     (baseline_enable),
    .memory_write      (baseline_write),
    .memory_address    (baseline_address),
    .memory_write_data (baseline_write_data),
    .popped            (baseline_pop),
    .clear_done        (clear_done),
    .idle              (baseline_idle),
    .attack_push       (attack_push),
    .attack_level      (attack_level),
    .attack_prefix     (attack_prefix),
    .attack_count      (attack_count)
  );

  hhd_sp_ram u_bl0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (baseline_enable[0]),
    .write      (baseline_write[0]),
    .address    (baseline_address[0]),
    .write_data ({(64 - RowBits)'(0), baseline_write_data[0]}),
    .read_data  (baseline_read_data[0])
  );

  hhd_sp_ram u_bl1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (baseline_enable[1]),
    .write      (baseline_write[1]),
    .address    (baseline_address[1]),
    .write_data ({(64 - RowBits)'(0), baseline_write_data[1]}),
    .read_data  (baseline_read_data[1])
  );

  // Report stream
  hhd_rollup_report u_report (
    .clk           (clk),
    .reset_n       (reset_n),
    .win_end       (win_end_q),
    .rpt_credit    (rpt_credit_q),
    .attack_push   (attack_push),
    .attack_level  (attack_level),
    .attack_prefix (attack_prefix),
    .attack_count  (attack_count),
    .end_ready     (end_ready),
    .dropped       (dropped),
    .forced        (forced),
    .overflow      (overflow),
    .lost          (lost),
    .heavy_count   (heavy_count),
    .attack_sent   (attack_sent),
    .end_sent      (end_sent),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data)
  );

endmodule
