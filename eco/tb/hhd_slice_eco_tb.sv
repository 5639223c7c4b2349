// Level slice testbench, ECO revision

`timescale 1ns/1ps

module hhd_slice_eco_tb;
  import hhd_pkg::*;

  // Program file
  localparam logic [15:0] PROGRAM_MAGIC = 16'h4848;
  localparam logic [7:0] FILE_PROGRAM = 8'h12;
  localparam int PROGRAM_DEPTH = 65536;

  // Program operations
  localparam logic [7:0] OP_RESET = 8'h01;
  localparam logic [7:0] OP_ACCESS = 8'h02;
  localparam logic [7:0] OP_KEYS = 8'h03;
  localparam logic [7:0] OP_LIST = 8'h04;
  localparam logic [7:0] OP_WINDOW_END = 8'h05;
  localparam logic [7:0] OP_CANDIDATE = 8'h06;
  localparam logic [7:0] OP_MARKER = 8'h07;
  localparam logic [7:0] OP_RACE_CHECK = 8'h08;
  localparam logic [7:0] OP_STEP = 8'h09;
  localparam logic [7:0] OP_WAIT_WINDOWS = 8'h0A;
  localparam logic [7:0] OP_END = 8'h1F;

  // Access flags and key segment kinds
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_RECORD = 1;
  localparam int ACCESS_FIRST = 2;
  localparam int ACCESS_UNCHECKED = 3;
  localparam logic [1:0] KEYS_SINGLE = 2'd0;
  localparam logic [1:0] KEYS_ROUND = 2'd1;
  localparam logic [1:0] KEYS_SPREAD = 2'd2;

  // Table sizes
  localparam int MAX_SEGMENTS = 16384;
  localparam int MAX_LIST = 1024;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_EXPECTED = 8192;
  localparam int MAX_RECEIVED = 2048;
  localparam int MAX_ACTIONS = 8192;
  localparam int RECORDS = 128;
  localparam int RACE_WRITE_RECORDS = 64;
  localparam int CREDIT_SLOTS = 16;

  // The slice's strap, and the cycles from its reset release to window 0
  localparam logic [1:0] SLICE_ID = 2'd3;
  localparam int PRE_WINDOW = 1000;
  localparam int INITIAL_RESET = 20;

  // Limits of the bench's waits, in cycles
  localparam int ANSWER_LIMIT = 32;
  localparam int CREDIT_DELAY = 6;
  localparam int WINDOW_WAIT_LIMIT = 40000;
  localparam int FLAG_READ_LIMIT = 16;
  localparam int RESET_CHECK_EDGE = 3;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_STOP = 200;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
    .slice_id(SLICE_ID),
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
  string test_name = "sticky";
  string case_folder = "tests/cases/eco";
  int unsigned seed = 1;
  real period_ns = 0.84;
  bit clock_run = 1'b0;
  logic [31:0] bench_state = 32'h1;
  int errors = 0;
  longint watchdog_edge = 64'd1_000_000;

  // Program
  logic [127:0] program_lines [PROGRAM_DEPTH];
  int program_count = 0;

  // Key segments, with the keys of round segments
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

  // Window ends
  longint window_end_edge [MAX_WINDOWS];
  int window_end_total = 0;

  // Expected words per window
  logic [CAND_BITS-1:0] expected_words [MAX_EXPECTED];
  int expected_first [MAX_WINDOWS];
  int expected_count [MAX_WINDOWS];
  logic [CAND_BITS-1:0] expected_marker [MAX_WINDOWS];
  int expected_total = 0;
  int expected_windows = 0;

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

  // Key player
  int segment = 0;
  longint segment_made = 0;
  longint key_due = 0;
  int list_index = 0;
  logic [31:0] spread_value;
  longint last_key_edge = -10;
  longint keys_sent = 0;

  // Windows and epoch
  int window_index = 0;
  logic epoch = 1'b0;

  // Candidate stream and credits
  int slice_credits = CAND_CREDITS;
  longint credit_due [CREDIT_SLOTS];
  int credit_head = 0;
  int credit_tail = 0;
  logic [CAND_BITS-1:0] received [MAX_RECEIVED];
  int received_count = 0;
  int markers_seen = 0;
  longint candidates_seen = 0;

  // Register access
  int action = 0;
  longint action_due = 0;
  bit waiting = 1'b0;
  bit answered = 1'b0;
  logic [31:0] answer;
  longint sent_edge = 0;
  int latency_max = 0;
  longint accesses = 0;
  longint window_wait_start = -1;
  logic [31:0] record_value [RECORDS];
  bit record_given [RECORDS];
  int step_count = 0;
  bit finished = 1'b0;

  // Messages

  function automatic void note(input string text);
    $display("hhd_slice_eco_tb: %s", text);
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
    return CFG_ADDR_BITS'(10'h200 + 10'(SLICE_ID) * 10'h080) | CFG_ADDR_BITS'(offset);
  endfunction

  function automatic void finish_run();
    note($sformatf("%s: %0d keys, %0d candidates in %0d windows, %0d accesses, answers within %0d cycles",
                   test_name, keys_sent, candidates_seen, markers_seen, accesses, latency_max));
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

  task automatic load_program();
    string path;
    logic [127:0] line;
    logic [7:0] op;
    int window;
    path = {case_folder, "/slice_", test_name, ".prog.hex"};
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_lines[i] = '0;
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

    // Sort the lines into keys, window ends, expected words and actions
    for (int i = 1; i <= program_count; i++) begin
      line = program_lines[i];
      op = line[127:120];
      case (op)
        OP_KEYS: begin
          if (segment_total >= MAX_SEGMENTS) begin
            fail("more key segments than the bench holds");
            continue;
          end
          segment_kind[segment_total] = line[113:112];
          segment_period[segment_total] = int'(line[111:104]);
          segment_start[segment_total] = longint'($signed(line[95:64]));
          segment_keys[segment_total] = longint'(line[63:32]);
          segment_value[segment_total] = line[31:0];
          segment_list[segment_total] = list_total;
          segment_list_length[segment_total] = 1;
          if (line[113:112] == KEYS_ROUND) begin
            segment_list_length[segment_total] = int'(line[31:0]);
            segment_keys[segment_total] = longint'(line[63:32]) * longint'(line[31:0]);
          end
          if (segment_total > 0 && segment_start[segment_total] <= segment_start[segment_total - 1]) begin
            fail($sformatf("key segment %0d starts before the one ahead of it", segment_total));
          end
          segment_total++;
        end
        OP_LIST: begin
          if (list_total >= MAX_LIST) begin
            fail("more listed keys than the bench holds");
            continue;
          end
          list_keys[list_total] = line[31:0];
          list_total++;
        end
        OP_WINDOW_END: begin
          if (window_end_total < MAX_WINDOWS) begin
            window_end_edge[window_end_total] = longint'($signed(line[95:64]));
            window_end_total++;
          end else begin
            fail("more window ends than the bench holds");
          end
        end
        OP_CANDIDATE, OP_MARKER: begin
          window = int'(line[111:96]);
          if (window >= MAX_WINDOWS || window < expected_windows - 1 || window > expected_windows) begin
            fail($sformatf("expected word of window %0d out of order", window));
            continue;
          end
          if (window == expected_windows) begin
            expected_first[window] = expected_total;
            expected_count[window] = 0;
            expected_windows++;
          end
          if (op == OP_MARKER) begin
            expected_marker[window] = line[CAND_BITS-1:0];
          end else if (expected_total < MAX_EXPECTED) begin
            expected_words[expected_total] = line[CAND_BITS-1:0];
            expected_total++;
            expected_count[window]++;
          end else begin
            fail("more expected candidates than the bench holds");
          end
        end
        OP_RESET, OP_ACCESS, OP_RACE_CHECK, OP_STEP, OP_WAIT_WINDOWS, OP_END: begin
          if (action_total < MAX_ACTIONS) begin
            action_line[action_total] = i;
            action_total++;
            if (longint'($signed(line[95:64])) + 100000 > watchdog_edge && op != OP_RACE_CHECK) begin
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
    note($sformatf("program %s: %0d key segments, %0d window ends, %0d windows with %0d candidates, %0d actions",
                   path, segment_total, window_end_total, expected_windows, expected_total, action_total));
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

  function automatic void close_window(input logic [CAND_BITS-1:0] marker);
    logic [CAND_BITS-1:0] wanted [MAX_RECEIVED];
    int count;
    int e;
    int r;
    int shown;
    if (markers_seen >= expected_windows) begin
      fail($sformatf("%s beyond the %0d windows of the program", describe(marker), expected_windows));
      received_count = 0;
      return;
    end
    count = expected_count[markers_seen];
    for (int i = 0; i < count; i++) begin
      wanted[i] = expected_words[expected_first[markers_seen] + i];
    end
    sort_words(wanted, count);
    sort_words(received, received_count);
    e = 0;
    r = 0;
    shown = 0;
    while (e < count || r < received_count) begin
      if (r >= received_count || (e < count && wanted[e] < received[r])) begin
        if (shown++ < 8) fail($sformatf("window %0d: missing %s", markers_seen, describe(wanted[e])));
        else errors++;
        e++;
      end else if (e >= count || received[r] < wanted[e]) begin
        if (shown++ < 8) fail($sformatf("window %0d: unexpected %s", markers_seen, describe(received[r])));
        else errors++;
        r++;
      end else begin
        e++;
        r++;
      end
    end
    if (marker !== expected_marker[markers_seen]) begin
      fail($sformatf("window %0d: %s, expected %s", markers_seen, describe(marker),
                     describe(expected_marker[markers_seen])));
    end
    note($sformatf("window %0d checked at cycle %0d: %0d candidates", markers_seen, next_edge - 1, received_count));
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
      credit_due[credit_tail] = next_edge - 1 + CREDIT_DELAY;
      credit_tail = (credit_tail + 1) % CREDIT_SLOTS;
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
      if (!waiting) begin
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
      KEYS_ROUND: begin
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
      default: return segment_value[segment];
    endcase
  endfunction

  function automatic void next_segment();
    segment++;
    segment_made = 0;
    list_index = 0;
    if (segment < segment_total) begin
      key_due = segment_start[segment];
    end
  endfunction

  function automatic void drive_stream(input logic [31:0] noise);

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
        window_index++;
      end
    end
    key_epoch = epoch;

    // Next key of the current segment
    key_valid = 1'b0;
    key_data = noise;
    if (segment < segment_total && key_due <= next_edge) begin
      if (key_due < next_edge) begin
        fail($sformatf("key of segment %0d due at cycle %0d was not sent", segment, key_due));
        next_segment();
      end else begin
        key_valid = 1'b1;
        key_data = segment_key();
        if (next_edge - last_key_edge < 2) begin
          fail($sformatf("keys at cycles %0d and %0d", last_key_edge, next_edge));
        end
        last_key_edge = next_edge;
        keys_sent++;
        segment_made++;
        key_due += longint'(segment_period[segment]);
        if (segment_made >= segment_keys[segment]) begin
          next_segment();
        end
      end
    end

    // One credit back per word, a few cycles after it came as through the partition ports
    cand_credit = 1'b0;
    if (credit_head != credit_tail && credit_due[credit_head] <= next_edge) begin
      cand_credit = 1'b1;
      credit_head = (credit_head + 1) % CREDIT_SLOTS;
      slice_credits++;
    end
  endfunction

  // Actions

  function automatic void issue(input logic [127:0] line);
    cfg_valid = 1'b1;
    cfg_write = line[112 + ACCESS_WRITE];
    cfg_addr = register_address(line[102:96]);
    cfg_wdata = line[112 + ACCESS_WRITE] ? line[31:0] : bench_random();
    waiting = 1'b1;
    answered = 1'b0;
    sent_edge = next_edge;
    accesses++;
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

  function automatic void start_reset(input logic [127:0] line);
    rst_n = 1'b0;
    reset_hold = 1'b1;
    reset_until = longint'($signed(line[95:64])) + longint'(line[63:32]);
    reset_count++;
    waiting = 1'b0;
    answered = 1'b0;
    note($sformatf("core reset of the slice at cycle %0d for %0d cycles", next_edge, line[63:32]));
  endfunction

  function automatic void end_reset();
    rst_n = 1'b1;
    reset_hold = 1'b0;
    release_edge = next_edge;
    slice_credits = CAND_CREDITS;
    credit_head = 0;
    credit_tail = 0;
    received_count = 0;
    epoch = 1'b0;
  endfunction

  function automatic void finish_checks();
    if (markers_seen != expected_windows) begin
      fail($sformatf("%0d of %0d windows reported", markers_seen, expected_windows));
    end
    if (received_count != 0) begin
      fail($sformatf("%0d candidates without a marker", received_count));
    end
    if (segment != segment_total) begin
      fail($sformatf("%0d key segments not played", segment_total - segment));
    end
    if (window_index != window_end_total) begin
      fail($sformatf("%0d window ends not played", window_end_total - window_index));
    end
  endfunction

  // Run the actions that are due, in program order
  function automatic void next_action();
    logic [127:0] line;
    action++;
    action_due = next_edge;
    if (action < action_total) begin
      line = program_lines[action_line[action]];
      action_due = line[127:120] == OP_ACCESS && line[112 + ACCESS_FIRST] ? release_edge + 1
                   : longint'($signed(line[95:64]));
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
    if (waiting) begin
      if (next_edge - sent_edge > ANSWER_LIMIT) begin
        fail($sformatf("access sent at cycle %0d not answered within %0d cycles", sent_edge, ANSWER_LIMIT));
        waiting = 1'b0;
        next_action();
      end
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
          issue(line);
          return;
        end
        OP_RESET: begin
          if (due > next_edge) begin
            return;
          end
          start_reset(line);
          next_action();
          return;
        end
        OP_STEP: begin
          if (due > next_edge) begin
            return;
          end
          step_count++;
          note($sformatf("step %0d at cycle %0d, %0d keys so far", line[31:0], next_edge, keys_sent));
          next_action();
        end
        OP_WAIT_WINDOWS: begin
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
          next_action();
        end
        OP_RACE_CHECK: begin
          race_check(line);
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
      test_name = "sticky";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases/eco";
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
      key_due = segment_start[0];
    end
    action = -1;
    next_action();
    clock_run = 1'b1;
  end

endmodule
