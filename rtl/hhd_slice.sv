// Level slice

module hhd_slice (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              scan_mode,
  input  logic [hhd_pkg::SLICE_CHAINS-1:0]  scan_in,
  output logic [hhd_pkg::SLICE_CHAINS-1:0]  scan_out,
  input  logic [1:0]                        slice_id,
  input  logic                              key_valid,
  input  logic [31:0]                       key_data,
  input  logic                              key_epoch,
  input  logic                              win_end,
  input  logic                              win_warn,
  output logic                              cand_valid,
  output logic [hhd_pkg::CAND_BITS-1:0]     cand_data,
  input  logic                              cand_credit,
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [hhd_pkg::CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_ack,
  output logic [31:0]                       cfg_rdata
);

  import hhd_pkg::*;

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int NEED_BITS = 8;
  localparam int CREDIT_BITS = $clog2(CAND_CREDITS) + 1;
  localparam int MARKER_WAIT = 4;
  localparam int MARKER_BITS = COUNT_BITS + 2;
  localparam int WAIT_COUNT_BITS = 16;
  localparam int WAY_COUNT_BITS = $clog2(WAYS) + 1;
  localparam logic [SET_BITS-1:0] LAST_SET = SET_BITS'(SETS - 1);

  // Register offsets
  localparam logic [6:0] OFFSET_PREFIX_LEN = 7'h00;
  localparam logic [6:0] OFFSET_THRESHOLD = 7'h01;
  localparam logic [6:0] OFFSET_STATUS = 7'h02;
  localparam logic [6:0] OFFSET_EMITTED = 7'h03;
  localparam logic [6:0] OFFSET_EMIT_DROPS = 7'h04;
  localparam logic [6:0] OFFSET_FORCED_CLEARS = 7'h05;

  // First three rounds of prefix_hash
  function automatic logic [31:0] hash_early(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x ^ (x << 9);
    x = x ^ (x >> 13);
    return x;
  endfunction

  // Last three rounds of prefix_hash
  function automatic logic [31:0] hash_late(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 5);
    x = x ^ (x >> 11);
    x = x ^ (x << 3);
    return x;
  endfunction

  // Add a small amount to a 32-bit counter, stopping at all ones
  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic [WAY_COUNT_BITS:0] amount);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(amount);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Scan chains are stitched in the layout flow, so scan_in stays unread here
  assign scan_out = '0;

  // Port registers

  logic port_rst_n;
  logic [1:0] port_slice_id;
  logic port_key_valid;
  logic [31:0] port_key_data;
  logic port_key_epoch;
  logic port_win_end;
  logic port_win_warn;
  logic port_cand_credit;
  logic port_cfg_valid;
  logic port_cfg_write;
  logic [CFG_ADDR_BITS-1:0] port_cfg_addr;
  logic [31:0] port_cfg_wdata;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    port_slice_id <= slice_id;
    port_key_data <= key_data;
    port_key_epoch <= key_epoch;
    port_cfg_write <= cfg_write;
    port_cfg_addr <= cfg_addr;
    port_cfg_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_key_valid <= 1'b0;
      port_win_end <= 1'b0;
      port_win_warn <= 1'b0;
      port_cand_credit <= 1'b0;
      port_cfg_valid <= 1'b0;
    end else begin
      port_key_valid <= key_valid;
      port_win_end <= win_end;
      port_win_warn <= win_warn;
      port_cand_credit <= cand_credit;
      port_cfg_valid <= cfg_valid;
    end
  end

  // Configuration registers

  logic cfg_hit;
  logic [6:0] cfg_offset;
  logic write_prefix_len;
  logic write_threshold;
  logic write_emitted;
  logic write_emit_drops;
  logic write_forced_clears;

  assign cfg_hit = port_cfg_valid & (port_cfg_addr[9:7] == {1'b1, port_slice_id});
  assign cfg_offset = port_cfg_addr[6:0];
  assign write_prefix_len = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_PREFIX_LEN);
  assign write_threshold = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_THRESHOLD);
  assign write_emitted = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_EMITTED);
  assign write_emit_drops = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_EMIT_DROPS);
  assign write_forced_clears = cfg_hit & port_cfg_write & (cfg_offset == OFFSET_FORCED_CLEARS);

  logic config_clk;

  hhd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_prefix_len | write_threshold | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [5:0] prefix_len;
  logic [COUNT_BITS-1:0] threshold;

  always_ff @(posedge config_clk) begin
    if (!port_rst_n) begin
      prefix_len <= {3'({1'b0, port_slice_id} + 3'd1), 3'b000};
      threshold <= THRESHOLD_RESET;
    end else begin
      if (write_prefix_len) begin
        prefix_len <= (port_cfg_wdata > 32'd32) ? 6'd32 : port_cfg_wdata[5:0];
      end
      if (write_threshold) begin
        threshold <= port_cfg_wdata[COUNT_BITS-1:0];
      end
    end
  end

  // Window epoch and clear after reset

  logic window_epoch;
  logic clear_done;
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      window_epoch <= 1'b0;
    end else if (port_win_end) begin
      window_epoch <= ~window_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      clear_done <= 1'b0;
      clear_set <= '0;
    end else if (!clear_done) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == LAST_SET) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Stage 1: mask and first hash rounds

  logic stage1_valid;
  logic stage1_epoch;
  logic stage1_win_end;
  logic [31:0] stage1_mix;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_win_end <= 1'b0;
    end else begin
      stage1_valid <= port_key_valid;
      stage1_win_end <= port_win_end;
    end
  end

  always_ff @(posedge clk) begin
    stage1_epoch <= port_key_epoch;
    stage1_mix <= hash_early(port_key_data & prefix_mask(prefix_len));
  end

  // Stage 2: last hash rounds, arbitration with the sweep, read address

  logic [31:0] key_hash;
  logic sweep_active;
  logic sweep_forced;
  logic [SET_BITS-1:0] sweep_set;
  logic sweep_admitted;
  logic issue_sweep;

  assign key_hash = hash_late(stage1_mix);
  assign issue_sweep = sweep_active & ~stage1_valid & (sweep_forced | sweep_admitted);

  logic stage2_valid;
  logic stage2_key;
  logic stage2_forced;
  logic stage2_last;
  logic stage2_epoch;
  logic [SET_BITS-1:0] stage2_set;
  logic [TAG_BITS-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_key <= 1'b0;
      stage2_forced <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid | issue_sweep;
      stage2_key <= stage1_valid;
      stage2_forced <= issue_sweep & sweep_forced;
      stage2_last <= issue_sweep & (sweep_set == LAST_SET);
    end
  end

  always_ff @(posedge clk) begin
    stage2_epoch <= stage1_valid ? stage1_epoch : window_epoch;
    stage2_set <= stage1_valid ? key_hash[SET_BITS-1:0] : sweep_set;
    stage2_tag <= key_hash[31:SET_BITS];
  end

  // Stage 3: macros read

  logic stage3_valid;
  logic stage3_key;
  logic stage3_forced;
  logic stage3_last;
  logic stage3_epoch;
  logic [SET_BITS-1:0] stage3_set;
  logic [TAG_BITS-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_key <= 1'b0;
      stage3_forced <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_key <= stage2_key;
      stage3_forced <= stage2_forced;
      stage3_last <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    stage3_epoch <= stage2_epoch;
    stage3_set <= stage2_set;
    stage3_tag <= stage2_tag;
  end

  // Stage 4: way registers and forward match

  logic stage4_valid;
  logic stage4_key;
  logic stage4_forced;
  logic stage4_last;
  logic stage4_adjacent;
  logic stage4_epoch;
  logic [SET_BITS-1:0] stage4_set;
  logic [TAG_BITS-1:0] stage4_tag;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage4_valid <= 1'b0;
      stage4_key <= 1'b0;
      stage4_forced <= 1'b0;
      stage4_last <= 1'b0;
      stage4_adjacent <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_key <= stage3_key;
      stage4_forced <= stage3_forced;
      stage4_last <= stage3_last;
      stage4_adjacent <= stage3_valid & stage4_valid & (stage4_set == stage3_set);
    end
  end

  always_ff @(posedge clk) begin
    stage4_epoch <= stage3_epoch;
    stage4_set <= stage3_set;
    stage4_tag <= stage3_tag;
  end

  // Write records: the one being formed in stage 6, the write register and one history
  logic [WAYS-1:0] next_write_mask;
  logic [SET_BITS-1:0] next_write_set;
  logic [ENTRY_BITS-1:0] next_write_entry;
  logic [WAYS-1:0] write_mask;
  logic [SET_BITS-1:0] write_set;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [WAYS-1:0] history1_mask;
  logic [SET_BITS-1:0] history1_set;
  logic [ENTRY_BITS-1:0] history1_entry;
  logic [ENTRY_BITS-1:1] history2_entry;

  logic [WAYS-1:0] match_next;
  logic [WAYS-1:0] match_write;
  logic [WAYS-1:0] match_history1;
  logic stale_next;
  logic stale_write;
  logic stale_history1;

  assign match_next = {WAYS{next_write_set == stage3_set}} & next_write_mask;
  assign match_write = {WAYS{write_set == stage3_set}} & write_mask;
  assign match_history1 = {WAYS{history1_set == stage3_set}} & history1_mask;
  assign stale_next = next_write_entry[ENTRY_EPOCH_BIT] ^ stage3_epoch;
  assign stale_write = write_entry[ENTRY_EPOCH_BIT] ^ stage3_epoch;
  assign stale_history1 = history1_entry[ENTRY_EPOCH_BIT] ^ stage3_epoch;

  // Ways: macro, way register, forward mux, tag compare

  logic [WAYS-1:0][COUNT_BITS-1:0] live_count;
  logic [WAYS-1:0][ENTRY_BITS-1:1] compare_entry;
  logic [WAYS-1:0] compare_stale;
  logic [WAYS-1:0] compare_heavy;
  logic [WAYS-1:0] compare_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    hhd_slice_way u_way (
      .clk            (clk),
      .rst_n          (port_rst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .read_enable    (stage2_valid),
      .read_set       (stage2_set),
      .write_enable   (write_mask[w]),
      .write_set      (write_set),
      .write_entry    (write_entry),
      .history1_entry (history1_entry[ENTRY_BITS-1:1]),
      .history2_entry (history2_entry),
      .stage3_valid   (stage3_valid),
      .stage3_epoch   (stage3_epoch),
      .match_next     (match_next[w]),
      .match_write    (match_write[w]),
      .match_history1 (match_history1[w]),
      .stale_next     (stale_next),
      .stale_write    (stale_write),
      .stale_history1 (stale_history1),
      .stage4_valid   (stage4_valid),
      .stage4_tag     (stage4_tag),
      .threshold      (threshold),
      .live_count     (live_count[w]),
      .compare_entry  (compare_entry[w]),
      .compare_stale  (compare_stale[w]),
      .compare_heavy  (compare_heavy[w]),
      .compare_hit    (compare_hit[w])
    );
  end

  // Stage 5: minimum select

  logic [WAYS-1:0] least_way;

  hhd_slice_min_select u_min_select (
    .candidate (~WAYS'(0)),
    .count     (live_count),
    .minimum   (least_way)
  );

  logic stage5_valid;
  logic stage5_key;
  logic stage5_forced;
  logic stage5_last;
  logic stage5_adjacent;
  logic stage5_epoch;
  logic [SET_BITS-1:0] stage5_set;
  logic [TAG_BITS-1:0] stage5_tag;
  logic [WAYS-1:0] stage5_least;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stage5_valid <= 1'b0;
      stage5_key <= 1'b0;
      stage5_forced <= 1'b0;
      stage5_last <= 1'b0;
      stage5_adjacent <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_key <= stage4_key;
      stage5_forced <= stage4_forced;
      stage5_last <= stage4_last;
      stage5_adjacent <= stage4_adjacent;
    end
  end

  always_ff @(posedge clk) begin
    stage5_epoch <= stage4_epoch;
    stage5_set <= stage4_set;
    stage5_tag <= stage4_tag;
    stage5_least <= least_way;
  end

  // Stage 6: entry select, new entry, candidates, write register

  // Pick the lowest hit, else the least way
  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] key_way;

  always_comb begin
    first_hit = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (compare_hit[w]) begin
        first_hit = '0;
        first_hit[w] = 1'b1;
      end
    end
  end

  assign key_way = (|compare_hit) ? first_hit : stage5_least;

  // Select the chosen way, a stale way counting 0
  logic [COUNT_BITS-1:0] chosen_count;
  logic [ERROR_BITS-1:0] chosen_error;
  logic chosen_current;

  always_comb begin
    chosen_count = '0;
    chosen_error = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_count = chosen_count | ({COUNT_BITS{key_way[w] & ~compare_stale[w]}} & compare_entry[w][ENTRY_COUNT_LSB +: COUNT_BITS]);
      chosen_error = chosen_error | ({ERROR_BITS{key_way[w]}} & compare_entry[w][ENTRY_ERROR_LSB +: ERROR_BITS]);
    end
  end

  assign chosen_current = |(key_way & ~compare_stale);

  // Build the key's new entry
  logic [COUNT_BITS-1:0] new_count;
  logic [ERROR_BITS-1:0] new_error;
  logic [ENTRY_BITS-1:0] key_entry;

  assign new_count = (chosen_count == COUNT_MAX) ? COUNT_MAX : chosen_count + 1'b1;

  always_comb begin
    if ((|compare_hit) & chosen_current) begin
      new_error = chosen_error;
    end else if (chosen_count > COUNT_BITS'(ERROR_MAX)) begin
      new_error = ERROR_MAX;
    end else begin
      new_error = chosen_count[ERROR_BITS-1:0];
    end
  end

  assign key_entry = {stage5_tag, new_count, new_error, stage5_epoch};

  // A sweep clears every stale way but that of a key one cycle ahead
  logic [WAYS-1:0] sweep_clear;
  logic [WAYS-1:0] emit_candidate;
  logic [WAYS-1:0] emit_request;
  logic [WAYS-1:0] forced_loss;

  assign sweep_clear = compare_stale & ~({WAYS{stage5_adjacent}} & write_mask);

  // A key emits only the stale way it replaces on a miss, so its candidate does not wait for the hit
  always_comb begin
    emit_candidate = '0;
    forced_loss = '0;
    if (stage5_valid) begin
      if (stage5_key) begin
        emit_candidate = stage5_least & compare_stale & compare_heavy & {WAYS{~stage5_adjacent}};
      end else if (stage5_forced) begin
        forced_loss = sweep_clear & compare_heavy;
      end else begin
        emit_candidate = sweep_clear & compare_heavy;
      end
    end
  end

  assign emit_request = emit_candidate & {WAYS{~(stage5_key & (|compare_hit))}};

  // Next write record
  always_comb begin
    if (!clear_done) begin
      next_write_mask = '1;
      next_write_set = clear_set;
      next_write_entry = '0;
    end else begin
      next_write_set = stage5_set;
      if (!stage5_valid) begin
        next_write_mask = '0;
        next_write_entry = key_entry;
      end else if (stage5_key) begin
        next_write_mask = key_way;
        next_write_entry = key_entry;
      end else begin
        next_write_mask = sweep_clear;
        next_write_entry = {{(ENTRY_BITS-1){1'b0}}, stage5_epoch};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_mask <= '0;
      history1_mask <= '0;
    end else begin
      write_mask <= next_write_mask;
      history1_mask <= write_mask;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= next_write_set;
    write_entry <= next_write_entry;
    history1_set <= write_set;
    history1_entry <= write_entry;
    history2_entry <= history1_entry[ENTRY_BITS-1:1];
  end

  // Candidate queue and end-of-window markers

  logic [QUEUE_BITS-1:0] queue_used;
  logic [QUEUE_BITS-1:0] queue_free;
  logic queue_pop;
  logic head_marker;
  logic [SET_BITS-1:0] head_set;
  logic [ENTRY_BITS-1:1] head_entry;

  assign queue_free = QUEUE_BITS'(QUEUE_DEPTH) - queue_used;

  logic [WAY_COUNT_BITS-1:0] request_count;
  logic [WAY_COUNT_BITS-1:0] forced_count;

  always_comb begin
    request_count = '0;
    forced_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      request_count = request_count + WAY_COUNT_BITS'(emit_request[w]);
      forced_count = forced_count + WAY_COUNT_BITS'(forced_loss[w]);
    end
  end

  // Markers that found the queue full wait here, oldest first
  logic marker_due;
  logic [WAIT_COUNT_BITS-1:0] marker_waiting;
  logic [MARKER_WAIT-1:0][MARKER_BITS-1:0] waiting_marker;
  logic window_dropped;
  logic window_forced;
  logic forced_next;
  logic [COUNT_BITS-1:0] window_lost;
  logic [MARKER_BITS-1:0] new_marker;
  logic [MARKER_BITS-1:0] queued_marker;
  logic push_marker;
  logic marker_leaves;
  logic marker_joins;
  logic accept_candidates;
  logic [WAY_COUNT_BITS-1:0] dropped_count;

  assign new_marker = {window_forced, window_dropped, window_lost};
  assign push_marker = ((marker_waiting != 0) | marker_due) & (queue_free != 0);
  assign marker_leaves = (marker_waiting != 0) & (queue_free != 0);
  assign marker_joins = marker_due & ((marker_waiting != 0) | (queue_free == 0));
  assign queued_marker = (marker_waiting != 0) ? waiting_marker[0] : new_marker;

  // Take a candidate only with room and no marker waiting
  assign accept_candidates = (request_count != 0) & (marker_waiting == 0) & ~marker_due
                           & (QUEUE_BITS'(request_count) <= queue_free);
  assign dropped_count = accept_candidates ? '0 : request_count;

  // Count losses one cycle later, off the stage 6 path
  logic [WAY_COUNT_BITS-1:0] dropped_later;
  logic [WAY_COUNT_BITS-1:0] forced_later;
  logic last_written;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dropped_later <= '0;
      forced_later <= '0;
      last_written <= 1'b0;
    end else begin
      dropped_later <= dropped_count;
      forced_later <= forced_count;
      last_written <= stage5_valid & ~stage5_key & stage5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      marker_due <= 1'b0;
      marker_waiting <= '0;
    end else begin
      marker_due <= last_written;
      marker_waiting <= marker_waiting + WAIT_COUNT_BITS'(marker_joins) - WAIT_COUNT_BITS'(marker_leaves);
    end
  end

  logic [WAIT_COUNT_BITS-1:0] join_slot;
  logic [MARKER_BITS-1:0] merged_marker;
  logic [COUNT_BITS:0] merged_lost;

  assign join_slot = marker_waiting - WAIT_COUNT_BITS'(marker_leaves);

  // Fold markers beyond the last slot into it, so that none is ever lost
  assign merged_lost = {1'b0, waiting_marker[MARKER_WAIT-1][COUNT_BITS-1:0]} + {1'b0, new_marker[COUNT_BITS-1:0]};
  assign merged_marker[MARKER_BITS-1 -: 2] = waiting_marker[MARKER_WAIT-1][MARKER_BITS-1 -: 2] | new_marker[MARKER_BITS-1 -: 2];
  assign merged_marker[COUNT_BITS-1:0] = merged_lost[COUNT_BITS] ? COUNT_MAX : merged_lost[COUNT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (marker_leaves) begin
      for (int m = 0; m < MARKER_WAIT - 1; m++) begin
        waiting_marker[m] <= waiting_marker[m + 1];
      end
    end
    if (marker_joins & (int'(join_slot) < MARKER_WAIT)) begin
      waiting_marker[join_slot[$clog2(MARKER_WAIT)-1:0]] <= new_marker;
    end
    if (marker_joins & (int'(join_slot) >= MARKER_WAIT)) begin
      waiting_marker[MARKER_WAIT-1] <= merged_marker;
    end
  end

  // Loss record of the window being swept
  logic [COUNT_BITS:0] lost_sum;

  assign lost_sum = {1'b0, window_lost} + (COUNT_BITS + 1)'(dropped_later) + (COUNT_BITS + 1)'(forced_later);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      window_dropped <= 1'b0;
      window_forced <= 1'b0;
      window_lost <= '0;
      forced_next <= 1'b0;
    end else if (marker_due) begin
      window_dropped <= 1'b0;
      window_forced <= 1'b0;
      window_lost <= '0;
    end else begin
      if (dropped_later != 0) begin
        window_dropped <= 1'b1;
      end
      window_lost <= lost_sum[COUNT_BITS] ? COUNT_MAX : lost_sum[COUNT_BITS-1:0];
      if (stage1_win_end) begin
        window_forced <= forced_next;
        forced_next <= 1'b0;
      end
      if (port_win_warn & sweep_active) begin
        window_forced <= 1'b1;
        forced_next <= 1'b1;
      end
    end
  end

  hhd_slice_queue u_queue (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .push_possible   (stage5_valid | marker_due | (marker_waiting != 0)),
    .push_candidates (accept_candidates),
    .push_mask       (emit_candidate),
    .push_set        (stage5_set),
    .push_entry      (compare_entry),
    .push_marker     (push_marker),
    .marker_set      ({{(SET_BITS-2){1'b0}}, queued_marker[MARKER_BITS-1 -: 2]}),
    .marker_entry    ({{TAG_BITS{1'b0}}, queued_marker[COUNT_BITS-1:0], {ERROR_BITS{1'b0}}}),
    .pop             (queue_pop),
    .used            (queue_used),
    .head_marker     (head_marker),
    .head_set        (head_set),
    .head_entry      (head_entry)
  );

  // Sweep after each window end

  // Reserve WAYS entries for each sweep read in flight and one for each key
  logic [5:2] sweep_read_at;
  logic [5:2] key_read_at;
  logic [2:0] sweeps_in_flight;
  logic [2:0] keys_in_flight;
  logic [NEED_BITS-1:0] sweep_need;

  assign sweep_read_at = {stage5_valid & ~stage5_key & ~stage5_forced,
                          stage4_valid & ~stage4_key & ~stage4_forced,
                          stage3_valid & ~stage3_key & ~stage3_forced,
                          stage2_valid & ~stage2_key & ~stage2_forced};
  assign key_read_at = {stage5_valid & stage5_key,
                        stage4_valid & stage4_key,
                        stage3_valid & stage3_key,
                        stage2_valid & stage2_key};

  always_comb begin
    sweeps_in_flight = '0;
    keys_in_flight = '0;
    for (int n = 2; n <= 5; n++) begin
      sweeps_in_flight = sweeps_in_flight + 3'(sweep_read_at[n]);
      keys_in_flight = keys_in_flight + 3'(key_read_at[n]);
    end
  end

  assign sweep_need = NEED_BITS'(WAYS) * (NEED_BITS'(sweeps_in_flight) + 1'b1) + NEED_BITS'(keys_in_flight);
  assign sweep_admitted = NEED_BITS'(queue_free) >= sweep_need;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sweep_active <= 1'b0;
      sweep_forced <= 1'b0;
      sweep_set <= '0;
    end else begin
      if (stage1_win_end) begin
        sweep_active <= 1'b1;
        sweep_forced <= 1'b0;
        sweep_set <= '0;
      end else if (issue_sweep) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == LAST_SET) begin
          sweep_active <= 1'b0;
        end
      end
      if (port_win_warn & sweep_active) begin
        sweep_forced <= 1'b1;
      end
    end
  end

  logic sweep_running;

  assign sweep_running = sweep_active | last_written | marker_due
                       | (stage2_valid & ~stage2_key) | (stage3_valid & ~stage3_key)
                       | (stage4_valid & ~stage4_key) | (stage5_valid & ~stage5_key);

  // Candidate port

  logic [CREDIT_BITS-1:0] credits;
  logic [31:0] head_prefix;
  logic [CAND_BITS-1:0] head_word;

  assign queue_pop = (queue_used != 0) & (credits != 0);

  // Rebuild the prefix, or place the marker flags in the prefix field
  always_comb begin
    if (head_marker) begin
      head_prefix = '0;
      head_prefix[MARKER_DROPPED_BIT - CAND_PREFIX_LSB] = head_set[0];
      head_prefix[MARKER_FORCED_BIT - CAND_PREFIX_LSB] = head_set[1];
    end else begin
      head_prefix = prefix_unhash({head_entry[ENTRY_TAG_LSB +: TAG_BITS], head_set});
    end
  end

  always_comb begin
    head_word = '0;
    head_word[CAND_PREFIX_LSB +: 32] = head_prefix;
    head_word[CAND_COUNT_LSB +: COUNT_BITS] = head_entry[ENTRY_COUNT_LSB +: COUNT_BITS];
    head_word[CAND_ERROR_LSB +: ERROR_BITS] = head_entry[ENTRY_ERROR_LSB +: ERROR_BITS];
    head_word[CAND_MARKER_BIT] = head_marker;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credits <= CREDIT_BITS'(CAND_CREDITS);
      cand_valid <= 1'b0;
    end else begin
      credits <= credits + CREDIT_BITS'(port_cand_credit) - CREDIT_BITS'(queue_pop);
      cand_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      cand_data <= head_word;
    end
  end

  // Counters and register reads

  logic [31:0] emitted;
  logic [31:0] emit_drops;
  logic [31:0] forced_clears;
  logic candidate_sent;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      candidate_sent <= 1'b0;
    end else begin
      candidate_sent <= queue_pop & ~head_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      emitted <= '0;
      emit_drops <= '0;
      forced_clears <= '0;
    end else begin
      if (write_emitted) begin
        emitted <= port_cfg_wdata;
      end else begin
        emitted <= saturate_add(emitted, (WAY_COUNT_BITS + 1)'(candidate_sent));
      end
      if (write_emit_drops) begin
        emit_drops <= port_cfg_wdata;
      end else begin
        emit_drops <= saturate_add(emit_drops, (WAY_COUNT_BITS + 1)'(dropped_later));
      end
      if (write_forced_clears) begin
        forced_clears <= port_cfg_wdata;
      end else begin
        forced_clears <= saturate_add(forced_clears, (WAY_COUNT_BITS + 1)'(forced_later));
      end
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (cfg_offset)
      OFFSET_PREFIX_LEN: read_value = {26'b0, prefix_len};
      OFFSET_THRESHOLD: read_value = {{(32 - COUNT_BITS){1'b0}}, threshold};
      OFFSET_STATUS: read_value = {29'b0, marker_waiting != 0, sweep_running, clear_done};
      OFFSET_EMITTED: read_value = emitted;
      OFFSET_EMIT_DROPS: read_value = emit_drops;
      OFFSET_FORCED_CLEARS: read_value = forced_clears;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_hit;
      cfg_rdata <= (cfg_hit & ~port_cfg_write) ? read_value : '0;
    end
  end

  // Assertions

  // Judge nothing before the reset pin has been seen low at an edge, since a gate-level run
  // starts every register at an arbitrary value
  logic checks_armed = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_off = !checks_armed || !rst_n || !port_rst_n;

  // A key reaches the port at most every second cycle, and only after the clear
  assert property (@(posedge clk) disable iff (checks_off) key_valid |=> !key_valid);
  assert property (@(posedge clk) disable iff (checks_off) port_key_valid |-> clear_done);
  assert property (@(posedge clk) disable iff (checks_off) port_key_valid |-> (port_key_epoch == (window_epoch ^ port_win_end)));

  // A key at the port is in the write register seven edges later, so the macro takes it at the eighth
  assert property (@(posedge clk) disable iff (checks_off) $past(key_valid, 7) |-> $onehot(write_mask));

  // Every way stale in a sweep's view is cleared, except the way of a key one cycle ahead
  assert property (@(posedge clk) disable iff (checks_off)
    (stage5_valid & ~stage5_key) |-> ((compare_stale & ~next_write_mask & ~({WAYS{stage5_adjacent}} & write_mask)) == '0));

  // With credits held for the last eight cycles and no marker waiting, a key's emission always fits
  logic key_refused;
  logic credit_held;

  assign key_refused = stage5_valid & stage5_key & (request_count != 0) & ~accept_candidates;
  assign credit_held = credits != 0;

  assert property (@(posedge clk) disable iff (checks_off)
    (key_refused & (marker_waiting == 0)) |->
      !($past(credit_held, 1) & $past(credit_held, 2) & $past(credit_held, 3) & $past(credit_held, 4)
        & $past(credit_held, 5) & $past(credit_held, 6) & $past(credit_held, 7) & $past(credit_held, 8)));

  // A sweep read is admitted with room for all its candidates
  assert property (@(posedge clk) disable iff (checks_off)
    (stage5_valid & ~stage5_key & (request_count != 0)) |-> accept_candidates);

  // The forced clear ends before the next window end, and a marker leaves no candidate behind
  assert property (@(posedge clk) disable iff (checks_off) stage1_win_end |-> !sweep_running);
  assert property (@(posedge clk) disable iff (checks_off) (last_written | marker_due) |-> (request_count == 0) & (forced_count == 0));
  assert property (@(posedge clk) disable iff (checks_off) marker_joins |-> (marker_waiting != '1));
  // Queue writes never collide and never overfill
  assert property (@(posedge clk) disable iff (checks_off) !(push_marker & accept_candidates));
  assert property (@(posedge clk) disable iff (checks_off)
    (QUEUE_BITS'(queue_used) + (accept_candidates ? QUEUE_BITS'(request_count) : QUEUE_BITS'(push_marker))) <= QUEUE_BITS'(QUEUE_DEPTH));

endmodule
