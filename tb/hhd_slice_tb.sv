// Level slice testbench

`timescale 1ns/1ps

module hhd_slice_tb;
  import hhd_pkg::*;
  import hhd_slice_tb_pkg::*;

  // Table sizes
  localparam int MAX_SEGMENTS = 16384;
  localparam int MAX_LIST = 16384;
  localparam int MAX_WINDOWS = 256;
  localparam int MAX_EXPECTED = 16384;
  localparam int MAX_RECEIVED = 2048;
  localparam int MAX_ACTIONS = 16384;
  localparam int MAX_CREDIT_LINES = 256;
  localparam int RECORDS = 128;
  localparam int RACE_WRITE_RECORDS = 64;
  localparam int CREDIT_SLOTS = 16;
  localparam int TABLES = 16;
  localparam int ENTRIES = 256;
  localparam int TRAFFIC_SEGMENTS = 256;
  localparam int PHASES = 4;
  localparam int TALLY_SLOTS = 8;

  // The slice's strap without a setup line, and the cycles from the power-on reset's release to window 0
  localparam logic [1:0] DEFAULT_SLICE_ID = 2'd3;
  localparam int PRE_WINDOW = 1000;
  localparam int INITIAL_RESET = 20;

  // Limits of the bench's waits, in cycles
  localparam int ANSWER_LIMIT = 32;
  localparam int FOREIGN_WAIT = 16;
  localparam int DEFAULT_CREDIT_DELAY = 6;
  localparam int WINDOW_WAIT_LIMIT = 40000;
  localparam int FLAG_READ_LIMIT = 16;
  localparam int RESET_CHECK_EDGE = 3;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_STOP = 200;

  // Ready after a reset: the clear takes 128 cycles, and a key sampled at edge 300 of the top reaches the
  // slice some cycles later
  localparam int POLL_LIMIT = 400;
  localparam int POLL_EXTRA = 4;
  localparam int READY_MIN = SETS;
  localparam int READY_MAX = 290;

  // A window's marker keeps its own place while at most this many older markers are still to come
  localparam int OWN_PLACES = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] slice_id = DEFAULT_SLICE_ID;
  logic key_valid = 1'b0;
  logic [31:0] key_data = '0;
  logic key_epoch = 1'b0;
  logic win_end = 1'b0;
  logic win_warn = 1'b0;
  logic cand_valid;
  logic [CAND_BITS-1:0] cand_data;
  logic cand_credit = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [SLICE_CHAINS-1:0] scan_out;

  hhd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slice_id(slice_id),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_epoch(key_epoch),
    .win_end(win_end),
    .win_warn(win_warn),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_credit(cand_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.84;
  bit clock_run = 1'b0;
  bit figures = 1'b0;
  logic [31:0] bench_state = 32'h1;
  int errors = 0;
  longint watchdog_edge = 64'd1_000_000;

  // Program
  logic [127:0] program_lines [PROGRAM_DEPTH];
  int program_count = 0;

  // Key segments of single keys, keys in turn, distinct prefixes of one set and keys after ready
  logic [1:0] segment_kind [MAX_SEGMENTS];
  longint segment_start [MAX_SEGMENTS];
  int segment_period [MAX_SEGMENTS];
  longint segment_keys [MAX_SEGMENTS];
  logic [31:0] segment_value [MAX_SEGMENTS];
  int segment_list [MAX_SEGMENTS];
  int segment_list_length [MAX_SEGMENTS];
  int segment_total = 0;
  logic [31:0] list_keys [MAX_LIST];
  int list_total = 0;

  // Traffic tables and segments, expanded with the xorshift32 stream of their phase
  logic [31:0] phase_seed [PHASES];
  bit phase_seeded [PHASES];
  logic [31:0] phase_state [PHASES];
  logic [31:0] table_base [TABLES][ENTRIES];
  logic [31:0] table_mask [TABLES][ENTRIES];
  logic [15:0] table_cumulative [TABLES][ENTRIES];
  int table_size [TABLES];
  int traffic_table [TRAFFIC_SEGMENTS];
  longint traffic_start [TRAFFIC_SEGMENTS];
  longint traffic_count [TRAFFIC_SEGMENTS];
  int traffic_period [TRAFFIC_SEGMENTS];
  bit traffic_in_turn [TRAFFIC_SEGMENTS];
  int traffic_phase [TRAFFIC_SEGMENTS];
  logic [31:0] traffic_sum [TRAFFIC_SEGMENTS];
  int traffic_total = 0;

  // Window ends, and the global number of each window with what the program expects of it
  longint window_end_edge [MAX_WINDOWS];
  int window_end_total = 0;
  logic [CAND_BITS-1:0] expected_words [MAX_EXPECTED];
  bit expected_given [MAX_WINDOWS];
  int expected_first [MAX_WINDOWS];
  int expected_count [MAX_WINDOWS];
  logic [CAND_BITS-1:0] expected_marker [MAX_WINDOWS];
  logic [7:0] window_kind [MAX_WINDOWS];
  int expected_total = 0;
  int expected_last = -1;
  bit key_count_given [MAX_WINDOWS];
  longint key_count_expected [MAX_WINDOWS];

  // Credit return plan
  longint credit_line_edge [MAX_CREDIT_LINES];
  logic [7:0] credit_line_mode [MAX_CREDIT_LINES];
  int credit_line_delay [MAX_CREDIT_LINES];
  int credit_line_param [MAX_CREDIT_LINES];
  int credit_line_total = 0;

  // Actions in program order
  int action_line [MAX_ACTIONS];
  int action_total = 0;

  // Time: the edge that samples the inputs driven now, counted from the start of window 0
  longint next_edge = -(PRE_WINDOW + INITIAL_RESET);
  longint release_edge = -PRE_WINDOW;
  int reset_edges = 0;
  bit reset_hold = 1'b0;
  longint reset_until = 0;
  int reset_count = 0;

  // Key players
  int segment = 0;
  longint segment_made = 0;
  longint key_due = 0;
  int list_index = 0;
  logic [31:0] spread_value;
  int traffic = 0;
  longint traffic_made = 0;
  longint traffic_due = 0;
  logic [31:0] traffic_running;
  longint last_key_edge = -10;
  longint keys_sent = 0;
  longint key_overruns = 0;

  // Windows and epoch
  int window_index = 0;
  int current_window = 0;
  logic epoch = 1'b0;
  longint keys_in_window [MAX_WINDOWS];
  longint closed_edge [MAX_WINDOWS];
  int end_index_of [MAX_WINDOWS];
  int pending_at_end [MAX_WINDOWS];

  // Candidate stream and credits
  int slice_credits = CAND_CREDITS;
  longint credit_arrival [CREDIT_SLOTS];
  int credit_head = 0;
  int credit_tail = 0;
  longint head_due = -1;
  longint last_credit_edge = -100;
  int credit_line = 0;
  logic [7:0] credit_mode = CREDIT_FIXED;
  int credit_delay = DEFAULT_CREDIT_DELAY;
  int credit_param = 0;
  logic [CAND_BITS-1:0] received [MAX_RECEIVED];
  int received_count = 0;
  int markers_seen = 0;
  longint candidates_seen = 0;
  longint lost_total = 0;
  bit forced_before = 1'b0;
  int marker_cycles_max = 0;
  int lossy_windows = 0;
  longint losses_seen = 0;

  // Register access
  int action = 0;
  longint action_due = 0;
  bit waiting = 1'b0;
  bit cut_waiting = 1'b0;
  logic cut_write = 1'b0;
  bit answered = 1'b0;
  logic [31:0] answer;
  longint sent_edge = 0;
  longint quiet_until = -64'd1_000_000_000;
  int latency_max = 0;
  longint accesses = 0;
  longint window_wait_start = -1;
  logic [31:0] record_value [RECORDS];
  bit record_given [RECORDS];
  longint tally_candidates [TALLY_SLOTS];
  longint tally_lost [TALLY_SLOTS];
  bit tally_taken [TALLY_SLOTS];
  bit finished = 1'b0;

  // Ready polls after a reset
  bit poll_active = 1'b0;
  int poll_parity = 0;
  int poll_first_one = -1;
  int poll_last_zero = -1;
  int poll_extra = 0;
  int ready_first [2] = '{-1, -1};
  int ready_last_zero [2] = '{-1, -1};
  int ready_offset = -1;

  // Messages

  function automatic void note(input string text);
    $display("hhd_slice_tb: %s", text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("MISMATCH cycle %0d: %s", next_edge, text);
    end
  endfunction

  function automatic string describe(input logic [CAND_BITS-1:0] word);
    if (word[CAND_MARKER_BIT]) begin
      return $sformatf("marker dropped %b forced %b lost %0d", word[MARKER_DROPPED_BIT], word[MARKER_FORCED_BIT],
                       word[39:16]);
    end
    return $sformatf("candidate %08h count %0d error %0d", word[71:40], word[39:16], word[15:2]);
  endfunction

  function automatic logic [31:0] bench_random();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  function automatic logic [CFG_ADDR_BITS-1:0] register_address(input logic [6:0] offset);
    return CFG_ADDR_BITS'(10'h200 + 10'(slice_id) * 10'h080) | CFG_ADDR_BITS'(offset);
  endfunction

  function automatic void finish_run();
    note($sformatf("%s: %0d keys (%0d overruns dropped), %0d candidates in %0d windows, %0d accesses, answers within %0d cycles",
                   test_name, keys_sent, key_overruns, candidates_seen, markers_seen, accesses, latency_max));
    if (lossy_windows > 0) begin
      note($sformatf("%s: %0d windows judged with losses, %0d candidates lost in them", test_name, lossy_windows,
                     losses_seen));
    end
    $display("FIGURE cycles %0d", next_edge + PRE_WINDOW + INITIAL_RESET);
    if (figures) begin
      $display("FIGURE keys %0d", keys_sent);
      $display("FIGURE candidates %0d", candidates_seen);
      $display("FIGURE marker_cycles %0d", marker_cycles_max);
    end
    if (errors == 0) begin
      note($sformatf("%s done after %0d cycles, no mismatch", test_name, next_edge + PRE_WINDOW + INITIAL_RESET));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s stopped at cycle %0d with %0d mismatches", test_name, next_edge, errors));
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endfunction

  // Program file

  function automatic void add_expected(input logic [127:0] line);
    int window;
    window = int'(line[111:96]);
    if (window >= MAX_WINDOWS || window < expected_last) begin
      fail($sformatf("expected word of window %0d out of order", window));
      return;
    end
    if (window != expected_last) begin
      expected_given[window] = 1'b1;
      expected_first[window] = expected_total;
      expected_count[window] = 0;
      expected_marker[window] = '0;
      window_kind[window] = '0;
      expected_last = window;
    end
    if (line[127:120] == OP_MARKER) begin
      expected_marker[window] = line[CAND_BITS-1:0];
      window_kind[window] = line[119:112];
    end else if (expected_total < MAX_EXPECTED) begin
      expected_words[expected_total] = line[CAND_BITS-1:0];
      expected_total++;
      expected_count[window]++;
    end else begin
      fail("more expected candidates than the bench holds");
    end
  endfunction

  function automatic void add_segment(input logic [127:0] line);
    if (segment_total >= MAX_SEGMENTS) begin
      fail("more key segments than the bench holds");
      return;
    end
    segment_kind[segment_total] = line[113:112];
    segment_period[segment_total] = int'(line[111:104]);
    segment_start[segment_total] = longint'($signed(line[95:64]));
    segment_keys[segment_total] = longint'(line[63:32]);
    segment_value[segment_total] = line[31:0];
    segment_list[segment_total] = list_total;
    segment_list_length[segment_total] = 1;
    if (line[113:112] == KEYS_ROUND || line[113:112] == KEYS_READY) begin
      segment_list_length[segment_total] = int'(line[31:0]);
      segment_keys[segment_total] = longint'(line[63:32]) * longint'(line[31:0]);
    end
    if (segment_total > 0 && line[113:112] != KEYS_READY && segment_kind[segment_total - 1] != KEYS_READY
        && segment_start[segment_total] <= segment_start[segment_total - 1]) begin
      fail($sformatf("key segment %0d starts before the one ahead of it", segment_total));
    end
    segment_total++;
  endfunction

  function automatic void add_traffic(input logic [127:0] line);
    if (traffic_total >= TRAFFIC_SEGMENTS || int'(line[103:96]) >= TABLES) begin
      fail("more traffic segments than the bench holds");
      return;
    end
    traffic_in_turn[traffic_total] = line[112];
    traffic_phase[traffic_total] = int'(line[117:116]);
    traffic_period[traffic_total] = int'(line[111:104]);
    traffic_table[traffic_total] = int'(line[103:96]);
    traffic_start[traffic_total] = longint'($signed(line[95:64]));
    traffic_count[traffic_total] = longint'(line[63:32]);
    traffic_sum[traffic_total] = line[31:0];
    if (table_size[traffic_table[traffic_total]] == 0 || !phase_seeded[traffic_phase[traffic_total]]) begin
      fail($sformatf("traffic segment %0d has no table or no seed", traffic_total));
    end
    if (traffic_total > 0 && traffic_start[traffic_total] <= traffic_start[traffic_total - 1]) begin
      fail($sformatf("traffic segment %0d starts before the one ahead of it", traffic_total));
    end
    traffic_total++;
  endfunction

  task automatic load_program();
    string path;
    logic [127:0] line;
    logic [7:0] op;
    int table_id;
    path = {case_folder, "/slice_", test_name, ".prog.hex"};
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_lines[i] = '0;
    end
    for (int i = 0; i < TABLES; i++) begin
      table_size[i] = 0;
    end
    for (int i = 0; i < PHASES; i++) begin
      phase_seeded[i] = 1'b0;
    end
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      expected_given[i] = 1'b0;
      key_count_given[i] = 1'b0;
      keys_in_window[i] = 0;
      closed_edge[i] = -1;
      end_index_of[i] = -1;
      pending_at_end[i] = 0;
    end
    $readmemh(path, program_lines);
    line = program_lines[0];
    if (line[63:48] != PROGRAM_MAGIC || line[47:40] != FILE_PROGRAM) begin
      fail($sformatf("program file %s is missing or has no header", path));
      return;
    end
    program_count = int'(line[31:0]);
    if (program_count > PROGRAM_DEPTH - 1) begin
      fail($sformatf("program file %s holds %0d lines, the bench takes %0d", path, program_count, PROGRAM_DEPTH - 1));
      program_count = 0;
      return;
    end
    if (program_lines[program_count][127:120] != OP_END) begin
      fail($sformatf("program file %s does not end with its end line", path));
    end

    // Sort the lines into keys, window ends, expectations, credit plan and actions
    for (int i = 1; i <= program_count; i++) begin
      line = program_lines[i];
      op = line[127:120];
      case (op)
        OP_SETUP: begin
          slice_id = line[1:0];
          figures = line[112 + SETUP_FIGURES];
        end
        OP_KEYS: add_segment(line);
        OP_LIST: begin
          if (list_total >= MAX_LIST) begin
            fail("more listed keys than the bench holds");
            continue;
          end
          list_keys[list_total] = line[31:0];
          list_total++;
        end
        OP_SEED: begin
          phase_seed[line[97:96]] = line[31:0];
          phase_state[line[97:96]] = line[31:0];
          phase_seeded[line[97:96]] = 1'b1;
        end
        OP_TABLE: begin
          table_id = int'(line[111:96]);
          if (table_id >= TABLES || table_size[table_id] >= ENTRIES) begin
            fail("traffic table does not fit the bench");
            continue;
          end
          table_base[table_id][table_size[table_id]] = line[31:0];
          table_mask[table_id][table_size[table_id]] = line[63:32];
          table_cumulative[table_id][table_size[table_id]] = line[79:64];
          table_size[table_id]++;
        end
        OP_TRAFFIC: add_traffic(line);
        OP_WINDOW_END: begin
          if (window_end_total < MAX_WINDOWS) begin
            window_end_edge[window_end_total] = longint'($signed(line[95:64]));
            window_end_total++;
          end else begin
            fail("more window ends than the bench holds");
          end
        end
        OP_CANDIDATE, OP_MARKER: add_expected(line);
        OP_KEY_COUNT: begin
          if (int'(line[111:96]) < MAX_WINDOWS) begin
            key_count_given[line[111:96]] = 1'b1;
            key_count_expected[line[111:96]] = longint'(line[31:0]);
          end
        end
        OP_CREDIT: begin
          if (credit_line_total >= MAX_CREDIT_LINES) begin
            fail("more credit plan lines than the bench holds");
            continue;
          end
          credit_line_edge[credit_line_total] = longint'($signed(line[95:64]));
          credit_line_mode[credit_line_total] = line[103:96];
          credit_line_delay[credit_line_total] = int'(line[63:32]);
          credit_line_param[credit_line_total] = int'(line[31:0]);
          credit_line_total++;
        end
        OP_RESET, OP_ACCESS, OP_RACE_CHECK, OP_STEP, OP_WAIT_WINDOWS, OP_POLL, OP_TALLY, OP_LOSS_CHECK, OP_END: begin
          if (action_total < MAX_ACTIONS) begin
            action_line[action_total] = i;
            action_total++;
            if (longint'($signed(line[95:64])) + 100000 > watchdog_edge && op != OP_RACE_CHECK
                && op != OP_LOSS_CHECK && op != OP_TALLY) begin
              watchdog_edge = longint'($signed(line[95:64])) + 100000;
            end
          end else begin
            fail("more actions than the bench holds");
          end
        end
        default: fail($sformatf("program line %0d has unknown operation %02h", i, op));
      endcase
    end
    for (int i = 0; i < RECORDS; i++) begin
      record_given[i] = 1'b0;
    end
    for (int i = 0; i < TALLY_SLOTS; i++) begin
      tally_taken[i] = 1'b0;
    end
    note($sformatf("program %s: slice %0d, %0d key segments, %0d traffic segments, %0d window ends, %0d candidates expected, %0d actions",
                   path, slice_id, segment_total, traffic_total, window_end_total, expected_total, action_total));
  endtask

  // Clock

  initial begin
    wait (clock_run);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Candidate words of one window

  function automatic void sort_words(ref logic [CAND_BITS-1:0] words [MAX_RECEIVED], input int count);
    logic [CAND_BITS-1:0] item;
    int j;
    for (int i = 1; i < count; i++) begin
      item = words[i];
      j = i - 1;
      while (j >= 0 && words[j] > item) begin
        words[j + 1] = words[j];
        j--;
      end
      words[j + 1] = item;
    end
  endfunction

  // Compare the words received so far with the window's expected set. Returns the number missing, or -1 for a
  // window the program leaves free.
  function automatic int compare_window(input int window, input bit lossy);
    logic [CAND_BITS-1:0] wanted [MAX_RECEIVED];
    int count;
    int e;
    int r;
    int shown;
    int missing;
    if (window_kind[window][WINDOW_FREE]) begin
      return -1;
    end
    count = expected_count[window] < MAX_RECEIVED ? expected_count[window] : MAX_RECEIVED;
    for (int i = 0; i < count; i++) begin
      wanted[i] = expected_words[expected_first[window] + i];
    end
    sort_words(wanted, count);
    sort_words(received, received_count);
    e = 0;
    r = 0;
    shown = 0;
    missing = 0;
    while (e < count || r < received_count) begin
      if (r >= received_count || (e < count && wanted[e] < received[r])) begin
        missing++;
        if (!lossy) begin
          if (shown++ < 8) fail($sformatf("window %0d: missing %s", window, describe(wanted[e])));
          else errors++;
        end
        e++;
      end else if (e >= count || received[r] < wanted[e]) begin
        if (shown++ < 8) fail($sformatf("window %0d: unexpected %s", window, describe(received[r])));
        else errors++;
        r++;
      end else begin
        e++;
        r++;
      end
    end
    return missing;
  endfunction

  // A window that may lose candidates: its marker against the candidates that did not arrive
  function automatic void judge_lossy_marker(input int window, input int missing, input logic [CAND_BITS-1:0] marker);
    bit own;
    bit dropped;
    bit forced;
    longint lost;
    longint wanted;
    longint warn;
    own = pending_at_end[window] <= OWN_PLACES;
    dropped = marker[MARKER_DROPPED_BIT];
    forced = marker[MARKER_FORCED_BIT];
    lost = longint'(marker[39:16]);
    wanted = missing > 32'hFF_FFFF ? 64'hFF_FFFF : longint'(missing);
    if (own && lost != wanted) begin
      fail($sformatf("window %0d: %s, %0d of its candidates did not arrive", window, describe(marker), missing));
    end else if (!own && lost < wanted) begin
      fail($sformatf("window %0d: %s in a shared place, %0d of its candidates did not arrive", window,
                     describe(marker), missing));
    end
    if (missing > 0 && !dropped && !forced) begin
      fail($sformatf("window %0d lost %0d candidates and its marker has no loss flag", window, missing));
    end
    if (own && dropped && missing == 0) begin
      fail($sformatf("window %0d: dropped flag with every candidate delivered", window));
    end
    if (forced_before && !forced) begin
      fail($sformatf("window %0d: no forced flag after a force-cleared window", window));
    end
    warn = end_index_of[window] >= 0 && end_index_of[window] + 1 < window_end_total
           ? window_end_edge[end_index_of[window] + 1] - WARN_LEAD : 64'h7FFF_FFFF_FFFF;
    if (forced && !forced_before && next_edge - 1 < warn) begin
      fail($sformatf("window %0d: forced flag before the warning of the next window's end", window));
    end
    if (missing > 0 || dropped || forced) begin
      note($sformatf("window %0d: %0d candidates lost, marker dropped %b forced %b lost %0d, %s place", window, missing,
                     dropped, forced, lost, own ? "own" : "shared"));
    end
  endfunction

  function automatic void close_window(input logic [CAND_BITS-1:0] marker);
    int window;
    int missing;
    bit lossy;
    window = markers_seen;
    if (window >= MAX_WINDOWS || !expected_given[window]) begin
      fail($sformatf("%s for window %0d, which the program does not expect", describe(marker), window));
      received_count = 0;
      markers_seen++;
      return;
    end
    if (marker[CAND_BITS-1:42] != '0 || marker[15:2] != '0 || marker[0] !== 1'b0) begin
      fail($sformatf("window %0d: marker %018h has bits set outside its fields", window, marker));
    end
    lossy = window_kind[window][WINDOW_LOSSY];
    missing = compare_window(window, lossy);
    if (window_kind[window][WINDOW_FREE]) begin
      note($sformatf("window %0d closed at cycle %0d: %0d candidates, %s, not judged", window, next_edge - 1,
                     received_count, describe(marker)));
    end else if (lossy) begin
      judge_lossy_marker(window, missing, marker);
      lost_total += missing;
      losses_seen += missing;
      lossy_windows++;
      note($sformatf("window %0d checked at cycle %0d: %0d candidates, %0d lost", window, next_edge - 1,
                     received_count, missing));
    end else begin
      if (marker !== expected_marker[window]) begin
        fail($sformatf("window %0d: %s, expected %s", window, describe(marker), describe(expected_marker[window])));
      end
      if (closed_edge[window] >= 0 && int'(next_edge - 1 - closed_edge[window]) > marker_cycles_max) begin
        marker_cycles_max = int'(next_edge - 1 - closed_edge[window]);
      end
      note($sformatf("window %0d checked at cycle %0d: %0d candidates", window, next_edge - 1, received_count));
    end
    forced_before = marker[MARKER_FORCED_BIT];
    markers_seen++;
    received_count = 0;
  endfunction

  // Outputs of the edge just passed
  function automatic void sample_outputs();
    if (reset_hold || next_edge <= release_edge) begin
      reset_edges++;
      if (reset_edges >= RESET_CHECK_EDGE && (cand_valid !== 1'b0 || cfg_ack !== 1'b0)) begin
        fail($sformatf("outputs in reset: cand_valid %b cfg_ack %b", cand_valid, cfg_ack));
      end
      return;
    end
    reset_edges = 0;
    if ($isunknown({cand_valid, cfg_ack})) begin
      fail($sformatf("unknown outputs: cand_valid %b cfg_ack %b", cand_valid, cfg_ack));
      return;
    end

    // Candidates and markers, one credit each
    if (cand_valid) begin
      if (slice_credits == 0) begin
        fail($sformatf("%s sent without a credit", describe(cand_data)));
      end else begin
        slice_credits--;
      end
      if ((credit_tail + 1) % CREDIT_SLOTS == credit_head) begin
        fail("more words in flight than the slice has credits");
      end else begin
        credit_arrival[credit_tail] = next_edge - 1;
        credit_tail = (credit_tail + 1) % CREDIT_SLOTS;
      end
      if (cand_data[CAND_MARKER_BIT]) begin
        close_window(cand_data);
      end else if (received_count < MAX_RECEIVED) begin
        if (cand_data[0] !== 1'b0) begin
          fail($sformatf("%s has its spare bit set", describe(cand_data)));
        end
        received[received_count] = cand_data;
        received_count++;
        candidates_seen++;
      end else begin
        fail("more candidates in one window than the bench holds");
      end
    end

    // Register answers
    if (cfg_ack) begin
      if (cut_waiting) begin
        cut_waiting = 1'b0;
        waiting = 1'b0;
        if (cut_write && cfg_rdata !== 32'h0) begin
          fail($sformatf("write answered with data %08h", cfg_rdata));
        end
      end else if (!waiting) begin
        fail($sformatf("answer %08h with no access waiting for one", cfg_rdata));
      end else begin
        waiting = 1'b0;
        answered = 1'b1;
        answer = cfg_rdata;
        if (int'(next_edge - 1 - sent_edge) > latency_max) begin
          latency_max = int'(next_edge - 1 - sent_edge);
        end
      end
    end
  endfunction

  // Keys, window pulses and credits for the coming edge

  function automatic logic [31:0] segment_key();
    logic [31:0] key;
    case (segment_kind[segment])
      KEYS_ROUND, KEYS_READY: begin
        key = list_keys[segment_list[segment] + list_index];
        list_index = list_index + 1 == segment_list_length[segment] ? 0 : list_index + 1;
        return key;
      end
      KEYS_SPREAD: begin
        if (segment_made == 0) begin
          spread_value = segment_value[segment];
        end else begin
          spread_value += 32'(1 << SET_BITS);
        end
        return prefix_unhash(spread_value);
      end
      KEYS_SINGLE: return segment_value[segment];
      default: begin
        fail($sformatf("key segment %0d of unknown kind", segment));
        return segment_value[segment];
      end
    endcase
  endfunction

  function automatic longint ready_start();
    if (ready_offset < 0) begin
      fail("a key after ready, but the two polls have not found the ready cycle");
      return release_edge + POLL_LIMIT;
    end
    return release_edge + longint'(ready_offset);
  endfunction

  function automatic void next_segment();
    segment++;
    segment_made = 0;
    list_index = 0;
    if (segment < segment_total) begin
      key_due = segment_kind[segment] == KEYS_READY ? 64'h7FFF_FFFF_FFFF : segment_start[segment];
    end
  endfunction

  function automatic logic [31:0] traffic_key();
    logic [31:0] pick;
    logic [31:0] host;
    int table_id;
    int entry;
    int phase;
    phase = traffic_phase[traffic];
    table_id = traffic_table[traffic];
    phase_state[phase] = xorshift(phase_state[phase]);
    pick = phase_state[phase];
    phase_state[phase] = xorshift(phase_state[phase]);
    host = phase_state[phase];
    if (traffic_in_turn[traffic]) begin
      entry = int'(traffic_made % longint'(table_size[table_id]));
    end else begin
      entry = 0;
      while (entry < table_size[table_id] - 1 && pick[31:16] >= table_cumulative[table_id][entry]) begin
        entry++;
      end
    end
    return table_base[table_id][entry] | (host & table_mask[table_id][entry]);
  endfunction

  function automatic void next_traffic();
    if (traffic_running !== traffic_sum[traffic]) begin
      fail($sformatf("traffic segment %0d sums to %08h, the program says %08h", traffic, traffic_running,
                     traffic_sum[traffic]));
    end
    traffic++;
    traffic_made = 0;
    traffic_running = '0;
    if (traffic < traffic_total) begin
      traffic_due = traffic_start[traffic];
    end
  endfunction

  function automatic void close_window_keys(input int window);
    if (window < MAX_WINDOWS && key_count_given[window] && keys_in_window[window] != key_count_expected[window]) begin
      fail($sformatf("window %0d: %0d keys sent, the program counts %0d", window, keys_in_window[window],
                     key_count_expected[window]));
    end
  endfunction

  function automatic void drive_stream(input logic [31:0] noise);
    bit from_list;
    bit from_traffic;
    logic [31:0] key;

    // Window warning and end, the end's keys carrying the new epoch
    win_warn = 1'b0;
    win_end = 1'b0;
    if (window_index < window_end_total) begin
      if (next_edge == window_end_edge[window_index] - WARN_LEAD) begin
        win_warn = 1'b1;
      end
      if (next_edge == window_end_edge[window_index]) begin
        win_end = 1'b1;
        epoch = ~epoch;
        if (current_window < MAX_WINDOWS) begin
          close_window_keys(current_window);
          closed_edge[current_window] = next_edge;
          end_index_of[current_window] = window_index;
          pending_at_end[current_window] = current_window - markers_seen;
        end
        current_window++;
        window_index++;
      end
    end
    key_epoch = epoch;

    // Keys due from the lists and from the traffic program, of which the slice gets those the key input accepts
    from_list = 1'b0;
    from_traffic = 1'b0;
    key = noise;
    if (segment < segment_total && key_due < next_edge) begin
      fail($sformatf("key of segment %0d due at cycle %0d was not sent", segment, key_due));
      next_segment();
    end
    if (segment < segment_total && key_due == next_edge) begin
      from_list = 1'b1;
      key = segment_key();
      segment_made++;
      key_due += longint'(segment_period[segment]);
      if (segment_made >= segment_keys[segment]) begin
        next_segment();
      end
    end
    if (traffic < traffic_total && traffic_due == next_edge) begin
      from_traffic = 1'b1;
      if (from_list) begin
        fail($sformatf("a listed key and a traffic key in cycle %0d", next_edge));
      end
      key = traffic_key();
      traffic_running += key;
      traffic_made++;
      traffic_due += longint'(traffic_period[traffic]);
      if (traffic_made >= traffic_count[traffic]) begin
        next_traffic();
      end
    end
    key_valid = 1'b0;
    key_data = key;
    if ((from_list || from_traffic) && next_edge - last_key_edge < 2) begin
      key_overruns++;
    end else if (from_list || from_traffic) begin
      key_valid = 1'b1;
      last_key_edge = next_edge;
      if (!reset_hold) begin
        keys_sent++;
        if (current_window < MAX_WINDOWS) begin
          keys_in_window[current_window]++;
        end
      end
    end

    // Credit plan changes, then one credit back per word as the roll-up would return it
    while (credit_line < credit_line_total && credit_line_edge[credit_line] <= next_edge) begin
      credit_mode = credit_line_mode[credit_line];
      credit_delay = credit_line_delay[credit_line];
      credit_param = credit_line_param[credit_line];
      head_due = -1;
      credit_line++;
    end
    cand_credit = 1'b0;
    if (!reset_hold && credit_mode != CREDIT_HOLD && credit_head != credit_tail) begin
      if (head_due < 0) begin
        head_due = credit_arrival[credit_head] + longint'(credit_delay);
        if (credit_mode == CREDIT_RANDOM) begin
          head_due += longint'(bench_random() % (credit_param + 1));
        end
        if (credit_mode == CREDIT_PACED && head_due < last_credit_edge + longint'(credit_param)) begin
          head_due = last_credit_edge + longint'(credit_param);
        end
      end
      if (head_due <= next_edge) begin
        cand_credit = 1'b1;
        credit_head = (credit_head + 1) % CREDIT_SLOTS;
        slice_credits++;
        last_credit_edge = next_edge;
        head_due = -1;
      end
    end
  endfunction

  // Actions

  function automatic void issue(input logic [127:0] line);
    logic [7:0] flags;
    flags = line[119:112];
    cfg_valid = 1'b1;
    cfg_write = flags[ACCESS_WRITE];
    cfg_addr = flags[ACCESS_FOREIGN] ? line[105:96] : register_address(line[102:96]);
    cfg_wdata = flags[ACCESS_WRITE] ? line[31:0] : bench_random();
    accesses++;
    sent_edge = next_edge;
    answered = 1'b0;
    if (flags[ACCESS_FOREIGN]) begin
      quiet_until = next_edge + FOREIGN_WAIT;
    end else if (flags[ACCESS_CUT]) begin
      waiting = 1'b1;
      cut_waiting = 1'b1;
      cut_write = flags[ACCESS_WRITE];
    end else begin
      waiting = 1'b1;
    end
  endfunction

  function automatic void judge_answer(input logic [127:0] line);
    logic [6:0] offset;
    logic [31:0] expected;
    logic [31:0] mask;
    int record;
    offset = line[102:96];
    expected = line[31:0];
    mask = line[63:32];
    record = int'(line[111:104]);
    if (line[112 + ACCESS_WRITE]) begin
      if (answer !== 32'h0) begin
        fail($sformatf("write of offset %02h answered with data %08h", offset, answer));
      end
    end else if (line[112 + ACCESS_RECORD]) begin
      record_value[record] = answer;
      record_given[record] = 1'b1;
    end else if (!line[112 + ACCESS_UNCHECKED] && (answer & mask) !== (expected & mask)) begin
      fail($sformatf("read of offset %02h sent at cycle %0d gives %08h, expected %08h", offset, sent_edge, answer,
                     expected));
    end
  endfunction

  // The flag reads 0 right behind a dropped key and 1 from some distance on, within the limit. A clearing write
  // leaves it set up to some distance and clear beyond. A drop in the same cycle as the clearing write is kept,
  // so where a read and a write reach the register at the same edge both boundaries are the same distance.
  function automatic void race_check(input logic [127:0] line);
    int reads;
    int writes;
    int first_offset;
    int read_boundary;
    int write_boundary;
    logic [31:0] value;
    reads = int'(line[95:64]);
    writes = int'(line[63:32]);
    first_offset = int'($signed(line[31:0]));
    read_boundary = -1;
    for (int k = 0; k < reads; k++) begin
      if (!record_given[k]) begin
        fail($sformatf("flag read at distance %0d has no answer", k));
        continue;
      end
      value = record_value[k];
      if (value > 32'h1) begin
        fail($sformatf("flag read at distance %0d gives %08h", k, value));
      end
      if (value[0] && read_boundary < 0) begin
        read_boundary = k;
      end
      if (!value[0] && read_boundary >= 0) begin
        fail($sformatf("flag read at distance %0d gives 0 after reading 1 at distance %0d", k, read_boundary));
      end
    end
    if (read_boundary < 0 || read_boundary > FLAG_READ_LIMIT) begin
      fail($sformatf("flag not read as set within %0d cycles of a dropped key", FLAG_READ_LIMIT));
    end
    write_boundary = first_offset - 1;
    for (int d = 0; d < writes; d++) begin
      if (!record_given[RACE_WRITE_RECORDS + d]) begin
        fail($sformatf("flag read after a clearing write at distance %0d has no answer", first_offset + d));
        continue;
      end
      value = record_value[RACE_WRITE_RECORDS + d];
      if (value > 32'h1) begin
        fail($sformatf("flag read after a clearing write at distance %0d gives %08h", first_offset + d, value));
      end
      if (!value[0] && write_boundary < first_offset) begin
        write_boundary = first_offset + d;
      end
      if (value[0] && write_boundary >= first_offset) begin
        fail($sformatf("clearing write at distance %0d lost to the drop, after one at %0d cleared it",
                       first_offset + d, write_boundary));
      end
    end
    if (write_boundary < first_offset + 1) begin
      fail("no clearing write near a dropped key left the flag set, or none cleared it");
    end
    note($sformatf("flag first read set %0d cycles after the dropped key, first cleared by a write %0d cycles after it",
                   read_boundary, write_boundary));
    if (write_boundary < read_boundary) begin
      fail($sformatf("a clearing write %0d cycles after the dropped key loses the drop, which reads set from %0d",
                     write_boundary, read_boundary));
    end else if (write_boundary > read_boundary) begin
      fail($sformatf("a clearing write %0d cycles after the dropped key leaves the flag set, which reads set from %0d",
                     read_boundary, read_boundary));
    end
  endfunction

  // Counters against the words that came between two tallies: EMITTED rises with the candidates received, and
  // EMIT_DROPS and FORCED_CLEARS together with the candidates lost
  function automatic void loss_check(input logic [127:0] line);
    int base;
    int first;
    int second;
    logic [31:0] emitted_wanted;
    longint drops;
    longint forced;
    longint lost;
    base = int'(line[103:96]);
    first = int'(line[63:32]);
    second = int'(line[31:0]);
    if (first >= TALLY_SLOTS || second >= TALLY_SLOTS || !tally_taken[first] || !tally_taken[second]) begin
      fail("loss check without its two tallies");
      return;
    end
    for (int i = 0; i < 6; i++) begin
      if (base + i >= RECORDS || !record_given[base + i]) begin
        fail($sformatf("loss check: counter read %0d has no answer", i));
        return;
      end
    end
    emitted_wanted = saturating_add(record_value[base], tally_candidates[second] - tally_candidates[first]);
    if (record_value[base + 3] !== emitted_wanted) begin
      fail($sformatf("EMITTED reads %08h, %08h and %0d candidates received give %08h", record_value[base + 3],
                     record_value[base], tally_candidates[second] - tally_candidates[first], emitted_wanted));
    end
    drops = longint'(record_value[base + 4]) - longint'(record_value[base + 1]);
    forced = longint'(record_value[base + 5]) - longint'(record_value[base + 2]);
    lost = tally_lost[second] - tally_lost[first];
    if (line[112 + LOSS_FORCED_ONLY]) begin
      if (lost == 0) begin
        fail("loss check of forced clears, but no candidate was lost");
      end
      if (drops != 0 || forced != lost) begin
        fail($sformatf("EMIT_DROPS and FORCED_CLEARS rise by %0d and %0d, %0d candidates force-cleared with no key",
                       drops, forced, lost));
      end
    end else if (record_value[base + 4] == 32'hFFFF_FFFF || record_value[base + 5] == 32'hFFFF_FFFF) begin
      if (drops + forced > lost) begin
        fail($sformatf("EMIT_DROPS and FORCED_CLEARS rise by %0d and %0d, %0d candidates lost", drops, forced, lost));
      end
    end else if (drops + forced != lost) begin
      fail($sformatf("EMIT_DROPS and FORCED_CLEARS rise by %0d and %0d, %0d candidates lost", drops, forced, lost));
    end
    note($sformatf("counters: %0d candidates emitted, %0d dropped, %0d force-cleared, %0d lost at the ports",
                   tally_candidates[second] - tally_candidates[first], drops, forced, lost));
  endfunction

  // Ready polls: reads of STATUS every two cycles from the first cycle after a reset, on even or odd edges
  function automatic void poll_answer();
    int offset;
    offset = int'(sent_edge - release_edge);
    if (answer[31:1] !== '0) begin
      fail($sformatf("STATUS reads %08h %0d cycles after a reset", answer, offset));
    end
    if (answer[0] === 1'b1) begin
      if (poll_first_one < 0) begin
        poll_first_one = offset;
      end
      poll_extra++;
    end else begin
      if (poll_first_one >= 0) begin
        fail($sformatf("STATUS ready falls again %0d cycles after a reset", offset));
      end
      poll_last_zero = offset;
    end
  endfunction

  function automatic void finish_poll();
    poll_active = 1'b0;
    ready_first[poll_parity] = poll_first_one;
    ready_last_zero[poll_parity] = poll_last_zero;
    note($sformatf("poll on %0s edges: STATUS first reads ready %0d cycles after the reset",
                   poll_parity == 0 ? "even" : "odd", poll_first_one));
    if (ready_first[0] >= 0 && ready_first[1] >= 0) begin
      ready_offset = ready_first[0] < ready_first[1] ? ready_first[0] : ready_first[1];
      if ((ready_last_zero[0] > ready_last_zero[1] ? ready_last_zero[0] : ready_last_zero[1]) != ready_offset - 1) begin
        fail($sformatf("the two polls disagree: ready from %0d, not ready at %0d and %0d", ready_offset,
                       ready_last_zero[0], ready_last_zero[1]));
      end
      if (ready_offset < READY_MIN || ready_offset > READY_MAX) begin
        fail($sformatf("ready %0d cycles after the reset, outside %0d to %0d", ready_offset, READY_MIN, READY_MAX));
      end
      note($sformatf("the slice reads ready from cycle %0d after a reset", ready_offset));
    end
  endfunction

  function automatic void issue_poll();
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = register_address(OFFSET_STATUS);
    cfg_wdata = bench_random();
    waiting = 1'b1;
    answered = 1'b0;
    sent_edge = next_edge;
    accesses++;
  endfunction

  function automatic void start_reset(input logic [127:0] line);
    logic [7:0] flags;
    int required;
    flags = line[119:112];
    rst_n = 1'b0;
    reset_hold = 1'b1;
    reset_until = longint'($signed(line[95:64])) + longint'(line[63:32]);
    reset_count++;
    waiting = 1'b0;
    cut_waiting = 1'b0;
    answered = 1'b0;
    credit_head = 0;
    credit_tail = 0;
    head_due = -1;
    if (flags[RESET_STRAP]) begin
      slice_id = line[17:16];
    end
    if (flags[RESET_SECTION]) begin
      required = int'(line[15:0]);
      if (markers_seen < required) begin
        fail($sformatf("%0d of %0d windows reported before the reset", markers_seen, required));
      end
      if (received_count > 0 && markers_seen < MAX_WINDOWS && expected_given[markers_seen]) begin
        void'(compare_window(markers_seen, 1'b1));
      end
      note($sformatf("core reset of the slice at cycle %0d for %0d cycles, %0d candidates of window %0d in flight",
                     next_edge, line[63:32], received_count, markers_seen));
      markers_seen = int'(line[111:96]);
      current_window = int'(line[111:96]);
    end else begin
      note($sformatf("core reset of the slice at cycle %0d for %0d cycles", next_edge, line[63:32]));
    end
    received_count = 0;
    forced_before = 1'b0;
  endfunction

  function automatic void end_reset();
    rst_n = 1'b1;
    reset_hold = 1'b0;
    release_edge = next_edge;
    slice_credits = CAND_CREDITS;
    credit_head = 0;
    credit_tail = 0;
    head_due = -1;
    received_count = 0;
    epoch = 1'b0;
    if (segment < segment_total && segment_kind[segment] == KEYS_READY && segment_start[segment] == reset_count) begin
      key_due = ready_start();
    end
  endfunction

  function automatic void finish_checks();
    if (markers_seen <= expected_last) begin
      fail($sformatf("%0d of %0d windows reported", markers_seen, expected_last + 1));
    end
    if (received_count != 0) begin
      fail($sformatf("%0d candidates without a marker", received_count));
    end
    if (segment != segment_total) begin
      fail($sformatf("%0d key segments not played", segment_total - segment));
    end
    if (traffic != traffic_total) begin
      fail($sformatf("%0d traffic segments not played", traffic_total - traffic));
    end
    if (window_index != window_end_total) begin
      fail($sformatf("%0d window ends not played", window_end_total - window_index));
    end
    if (poll_active) begin
      fail("a ready poll did not finish");
    end
  endfunction

  // Run the actions that are due, in program order
  function automatic void next_action();
    logic [127:0] line;
    action++;
    action_due = next_edge;
    if (action < action_total) begin
      line = program_lines[action_line[action]];
      case (line[127:120])
        OP_ACCESS: action_due = line[112 + ACCESS_FIRST] ? release_edge + 1 : longint'($signed(line[95:64]));
        OP_POLL: action_due = release_edge + 1 + longint'(line[96]);
        default: action_due = longint'($signed(line[95:64]));
      endcase
    end
  endfunction

  function automatic void drive_actions(input logic [31:0] noise);
    logic [127:0] line;
    logic [7:0] op;
    longint due;
    cfg_valid = 1'b0;
    cfg_write = noise[31];
    cfg_addr = noise[CFG_ADDR_BITS-1:0];
    cfg_wdata = {noise[15:0], noise[31:16]};
    if (!reset_hold && !waiting && !answered && next_edge < action_due) begin
      return;
    end

    if (reset_hold) begin
      if (next_edge < reset_until) begin
        return;
      end
      end_reset();
    end
    if (waiting && !cut_waiting) begin
      if (next_edge - sent_edge > ANSWER_LIMIT) begin
        fail($sformatf("access sent at cycle %0d not answered within %0d cycles", sent_edge, ANSWER_LIMIT));
        waiting = 1'b0;
        if (poll_active) begin
          finish_poll();
        end
        next_action();
      end
      return;
    end
    if (cut_waiting && next_edge - sent_edge > ANSWER_LIMIT) begin
      cut_waiting = 1'b0;
      waiting = 1'b0;
    end
    if (next_edge < quiet_until) begin
      return;
    end
    while (action < action_total) begin
      line = program_lines[action_line[action]];
      op = line[127:120];
      due = longint'($signed(line[95:64]));
      if (op == OP_ACCESS && answered) begin
        judge_answer(line);
        answered = 1'b0;
        next_action();
        continue;
      end
      case (op)
        OP_ACCESS: begin
          if (line[112 + ACCESS_FIRST]) begin
            due = release_edge + 1;
          end
          if (due > next_edge) begin
            action_due = due;
            return;
          end
          if (due < next_edge) begin
            fail($sformatf("access due at cycle %0d sent late", due));
          end
          if (cfg_valid) begin
            action_due = next_edge + 1;
            return;
          end
          if (cut_waiting) begin
            fail($sformatf("access at cycle %0d while a cut access waits", next_edge));
          end
          issue(line);
          if (line[112 + ACCESS_FOREIGN]) begin
            next_action();
          end else if (line[112 + ACCESS_CUT]) begin
            next_action();
            continue;
          end
          return;
        end
        OP_POLL: begin
          if (!poll_active) begin
            due = release_edge + 1 + longint'(line[96]);
            if (due > next_edge) begin
              action_due = due;
              return;
            end
            if (due < next_edge) begin
              fail($sformatf("poll due at cycle %0d started late", due));
            end
            poll_active = 1'b1;
            poll_parity = int'(line[96]);
            poll_first_one = -1;
            poll_last_zero = -1;
            poll_extra = 0;
          end else if (answered) begin
            answered = 1'b0;
            poll_answer();
            if (poll_extra >= POLL_EXTRA) begin
              finish_poll();
              next_action();
              continue;
            end
            if (sent_edge - release_edge > POLL_LIMIT) begin
              fail($sformatf("STATUS not ready %0d cycles after the reset", POLL_LIMIT));
              finish_poll();
              next_action();
              continue;
            end
            if (next_edge - sent_edge < 2) begin
              return;
            end
          end else if (next_edge - sent_edge < 2) begin
            return;
          end
          issue_poll();
          return;
        end
        OP_RESET: begin
          if (due > next_edge) begin
            return;
          end
          if (due < next_edge) begin
            fail($sformatf("reset due at cycle %0d started late", due));
          end
          start_reset(line);
          next_action();
          return;
        end
        OP_STEP: begin
          if (due > next_edge) begin
            return;
          end
          note($sformatf("step %0d at cycle %0d, %0d keys so far", line[31:0], next_edge, keys_sent));
          next_action();
        end
        OP_WAIT_WINDOWS: begin
          if (due > next_edge) begin
            return;
          end
          if (markers_seen < int'(line[111:96])) begin
            if (window_wait_start < 0) begin
              window_wait_start = next_edge;
            end
            if (next_edge - window_wait_start > WINDOW_WAIT_LIMIT) begin
              fail($sformatf("%0d of %0d windows reported", markers_seen, line[111:96]));
              next_action();
            end
            return;
          end
          window_wait_start = -1;
          next_action();
        end
        OP_TALLY: begin
          if (due > next_edge) begin
            return;
          end
          if (int'(line[111:96]) < TALLY_SLOTS) begin
            tally_candidates[line[111:96]] = candidates_seen;
            tally_lost[line[111:96]] = lost_total;
            tally_taken[line[111:96]] = 1'b1;
          end
          next_action();
        end
        OP_RACE_CHECK: begin
          race_check(line);
          next_action();
        end
        OP_LOSS_CHECK: begin
          loss_check(line);
          next_action();
        end
        OP_END: begin
          if (due > next_edge) begin
            return;
          end
          finish_checks();
          next_action();
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("action of unknown operation %02h", op));
          next_action();
        end
      endcase
    end
  endfunction

  // One cycle of the bench at the falling edge
  always @(negedge clk) begin : bench_cycle
    logic [31:0] noise;
    if (!finished) begin
      sample_outputs();
      if (next_edge == release_edge && reset_count == 0) begin
        rst_n = 1'b1;
      end
      noise = bench_random();
      drive_actions(noise);
      drive_stream(noise ^ 32'hA5C3_5A3C);
      if (next_edge > watchdog_edge) begin
        fail($sformatf("watchdog: %s still running at cycle %0d", test_name, next_edge));
        finish_run();
      end
      if (errors >= ERROR_STOP) begin
        note("too many mismatches, stopping");
        finish_run();
      end
      next_edge++;
    end
  end

  // Main sequence

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.84;
    end
    bench_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (bench_state == 0) begin
      bench_state = 32'h1;
    end
    note($sformatf("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    load_program();
    if (errors > 0) begin
      finish_run();
    end
    if (segment_total > 0) begin
      key_due = segment_kind[0] == KEYS_READY ? 64'h7FFF_FFFF_FFFF : segment_start[0];
    end
    if (traffic_total > 0) begin
      traffic_due = traffic_start[0];
    end
    traffic_running = '0;
    action = -1;
    next_action();
    clock_run = 1'b1;
  end

endmodule
