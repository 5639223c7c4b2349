// Roll-up partition testbench

`timescale 1ns/1ps

module hhd_rollup_tb;
  import hhd_pkg::*;
  import hhd_rollup_tb_pkg::*;

  // Program and table sizes
  localparam int PROGRAM_DEPTH = 32768;
  localparam int SEND_DEPTH = 2048;
  localparam int MAX_WINDOWS = 256;
  localparam int MAX_EXPECTED_ATTACKS = 8192;
  localparam int MAX_RECEIVED_ATTACKS = 1024;
  localparam int MAX_MARKERS = 256;

  // Limits of the bench's waits, in cycles
  localparam int ANSWER_LIMIT = 64;
  localparam int NO_ANSWER_CYCLES = 24;
  localparam int POLL_LIMIT = 20000;
  localparam int SEND_LIMIT = 40000;
  localparam int REPORT_LIMIT = 40000;
  localparam int CREDIT_LIMIT = 2000;
  localparam int RESET_CHECK_EDGE = 3;
  localparam int LATE_MARGIN = 2;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_STOP = 200;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_end = 1'b0;
  logic [LEVELS-1:0] cand_valid = '0;
  logic [LEVELS*CAND_BITS-1:0] cand_data = '0;
  logic [LEVELS-1:0] cand_credit;
  logic rpt_valid;
  logic [RPT_BITS-1:0] rpt_data;
  logic rpt_credit = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [ROLLUP_CHAINS-1:0] scan_out;

  hhd_rollup dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .win_end(win_end),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_credit(cand_credit),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_credit(rpt_credit),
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
  logic [31:0] bench_state = 32'h1;
  int errors = 0;
  longint watchdog_cycles = 64'd1_000_000;

  // Program
  logic [127:0] program_lines [PROGRAM_DEPTH];
  int program_count = 0;
  int program_index = 1;

  // Time
  longint cycle = 0;
  longint edge_count = 0;
  int reset_edges = 0;
  logic rst_n_sampled = 1'b0;
  longint win_end_cycle = 0;
  int reset_count = 0;

  // Slice senders
  logic [71:0] send_word [LEVELS][SEND_DEPTH];
  longint send_not_before [LEVELS][SEND_DEPTH];
  int send_head [LEVELS];
  int send_tail [LEVELS];
  int credits [LEVELS];
  int send_percent = 100;
  bit send_garbage = 1'b0;
  longint words_sent = 0;
  int markers_sent [LEVELS];
  longint marker_cycle [LEVELS][MAX_MARKERS];

  // Drain rate of a burst
  bit rate_armed = 1'b0;
  int rate_slack = 0;
  int rate_words [LEVELS];
  longint rate_first [LEVELS];
  longint rate_last [LEVELS];
  int rate_checked = 0;

  // Window ends since the last reset
  bit win_end_request = 1'b0;
  int pulses = 0;
  longint pulse_cycle [MAX_MARKERS + 2];

  // Report stage
  logic [7:0] report_mode = REPORT_FLOW;
  int report_percent = 100;
  int report_outstanding = 0;
  int report_peak = 0;
  bit discard = 1'b0;
  longint discarded = 0;

  // Expected windows
  logic [63:0] expected_end [MAX_WINDOWS];
  bit expected_exact [MAX_WINDOWS];
  int expected_first [MAX_WINDOWS];
  int expected_count [MAX_WINDOWS];
  logic [63:0] expected_attacks [MAX_EXPECTED_ATTACKS];
  int expected_total = 0;
  int expected_attack_total = 0;
  int expected_head = 0;

  // Received words of the open window
  logic [63:0] received [MAX_RECEIVED_ATTACKS];
  int received_count = 0;
  int windows_seen = 0;
  longint windows_checked = 0;
  longint attacks_checked = 0;
  int late_checked = 0;

  // Register access
  bit cfg_request = 1'b0;
  bit cfg_request_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_request_addr = '0;
  logic [31:0] cfg_request_data = '0;
  bit cfg_waiting = 1'b0;
  bit cfg_answered = 1'b0;
  logic [31:0] cfg_answer = '0;
  longint cfg_sent_cycle = 0;
  int answer_latency_max = 0;
  longint accesses = 0;

  function automatic string describe(input logic [63:0] word);
    if (word[63:62] == 2'b01) begin
      return $sformatf("attack level %0d prefix %08h count %0d", word[61:60], word[55:24], word[23:0]);
    end
    if (word[63:62] == 2'b10) begin
      return $sformatf("end window %0d flags %04b lost %0d heavy %0d attacks %0d", word[47:32], word[61:58],
                       word[57:48], word[31:16], word[15:0]);
    end
    return $sformatf("word %016h", word);
  endfunction

  function automatic string access_name(input bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic void note(input string text);
    $display("hhd_rollup_tb: %s", text);
  endfunction

  task automatic finish_run();
    note($sformatf("%s: %0d windows and %0d attack words checked, %0d late flags judged, %0d accesses",
                   test_name, windows_checked, attacks_checked, late_checked, accesses));
    note($sformatf("%s: %0d candidate words sent, answer latency up to %0d cycles, report stage peak %0d",
                   test_name, words_sent, answer_latency_max, report_peak));
    note($sformatf("%s: %0d slice bursts held to the drain rate", test_name, rate_checked));
    if (errors == 0) begin
      note($sformatf("%s done after %0d cycles, no mismatch", test_name, cycle));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s stopped after %0d cycles with %0d mismatches", test_name, cycle, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("MISMATCH cycle %0d (edge %0d after reset %0d): %s", cycle, edge_count, reset_count, text);
    end
  endfunction

  function automatic logic [31:0] bench_random();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  function automatic bit chance(input int percent);
    return (bench_random() % 100) < percent;
  endfunction

  // Clock

  initial begin
    wait (clock_run);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Backstop in case the program thread stops advancing
  longint edges_total = 0;
  always @(posedge clk) begin
    edges_total <= edges_total + 1;
    if (edges_total > watchdog_cycles + 1000) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, edges_total));
      finish_run();
    end
  end

  // Outputs of the last rising edge

  function automatic void clear_window();
    received_count = 0;
  endfunction

  function automatic void sort_received();
    logic [63:0] item;
    int j;
    for (int i = 1; i < received_count; i++) begin
      item = received[i];
      j = i - 1;
      while (j >= 0 && received[j] > item) begin
        received[j + 1] = received[j];
        j--;
      end
      received[j + 1] = item;
    end
  endfunction

  function automatic void check_late(input logic [63:0] word, input int number);
    longint complete;
    complete = 0;
    if (number >= MAX_MARKERS) begin
      return;
    end
    for (int s = 0; s < LEVELS; s++) begin
      if (markers_sent[s] <= number) begin
        fail($sformatf("end word of window %0d before slice %0d sent its marker", number, s));
        return;
      end
      if (marker_cycle[s][number] > complete) begin
        complete = marker_cycle[s][number];
      end
    end

    // Window k ends with pulse k + 1, and the following window with pulse k + 2
    if (pulses < number + 2) begin
      late_checked++;
      if (word[END_LATE_BIT]) begin
        fail($sformatf("window %0d flagged late before the following window ended", number));
      end
    end else if (pulse_cycle[number + 2] + LATE_MARGIN <= complete) begin
      late_checked++;
      if (!word[END_LATE_BIT]) begin
        fail($sformatf("window %0d not flagged late, the following window ended %0d cycles before its last marker",
                       number, complete - pulse_cycle[number + 2]));
      end
    end
  endfunction

  function automatic void check_end(input logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] compare_mask;
    int first;
    int count;
    int e;
    int r;
    if (expected_head >= expected_total) begin
      fail($sformatf("unexpected %s", describe(word)));
      return;
    end
    expected = expected_end[expected_head];
    first = expected_first[expected_head];
    count = expected_count[expected_head];
    if (word[15:0] != 16'(received_count)) begin
      fail($sformatf("%s after %0d attack words", describe(word), received_count));
    end
    if (word[47:32] != 16'(windows_seen)) begin
      fail($sformatf("%s, expected window %0d", describe(word), windows_seen & 16'hFFFF));
    end

    // The late flag follows the bench's own window ends, and the attack count only exact windows
    compare_mask = ~(64'h1 << END_LATE_BIT);
    if (!expected_exact[expected_head]) begin
      compare_mask[15:0] = '0;
    end
    if ((word & compare_mask) != (expected & compare_mask)) begin
      fail($sformatf("%s, expected %s", describe(word), describe(expected)));
    end
    check_late(word, windows_seen);

    // Attack words as a set, sorted like the expectation
    if (expected_exact[expected_head]) begin
      sort_received();
      e = 0;
      r = 0;
      while (e < count || r < received_count) begin
        if (r >= received_count || (e < count && expected_attacks[first + e] < received[r])) begin
          fail($sformatf("window %0d: missing %s", windows_seen, describe(expected_attacks[first + e])));
          e++;
        end else if (e >= count || received[r] < expected_attacks[first + e]) begin
          fail($sformatf("window %0d: unexpected %s", windows_seen, describe(received[r])));
          r++;
        end else begin
          e++;
          r++;
        end
      end
    end
    windows_checked++;
    attacks_checked += received_count;
    if (expected_exact[expected_head]) begin
      note($sformatf("window %0d: %0d attack words, %0d heavy hitters, flags %04b, lost %0d", windows_seen,
                     received_count, word[31:16], word[61:58], word[57:48]));
    end else begin
      note($sformatf("window %0d: %0d attack words, %0d heavy hitters, flags %04b, lost %0d, attacks left open",
                     windows_seen, received_count, word[31:16], word[61:58], word[57:48]));
    end
    expected_head++;
    windows_seen++;
    clear_window();
  endfunction

  task automatic sample_outputs();
    bit in_reset;
    in_reset = !rst_n_sampled;
    if (in_reset) begin
      reset_edges++;
      edge_count = 0;
    end else begin
      reset_edges = 0;
      edge_count++;
    end

    // Outputs settle within two edges of the reset
    if (in_reset && reset_edges >= RESET_CHECK_EDGE) begin
      if (rpt_valid !== 1'b0 || cand_credit !== '0 || cfg_ack !== 1'b0) begin
        fail($sformatf("outputs in reset: rpt_valid %b cand_credit %b cfg_ack %b", rpt_valid, cand_credit, cfg_ack));
      end
    end
    if (in_reset) begin
      return;
    end
    if ($isunknown({rpt_valid, cand_credit, cfg_ack})) begin
      fail($sformatf("unknown outputs: rpt_valid %b cand_credit %b cfg_ack %b", rpt_valid, cand_credit, cfg_ack));
    end

    // Candidate credits
    for (int s = 0; s < LEVELS; s++) begin
      if (cand_credit[s] === 1'b1) begin
        credits[s]++;
        if (credits[s] > CAND_CREDITS) begin
          fail($sformatf("slice %0d given a credit it never spent", s));
          credits[s] = CAND_CREDITS;
        end
      end
    end

    // Register answers
    if (cfg_ack === 1'b1) begin
      if (!cfg_waiting) begin
        fail($sformatf("answer %08h with no access waiting for one", cfg_rdata));
      end else begin
        cfg_waiting = 1'b0;
        cfg_answered = 1'b1;
        cfg_answer = cfg_rdata;
        if (int'(cycle - cfg_sent_cycle) > answer_latency_max) begin
          answer_latency_max = int'(cycle - cfg_sent_cycle);
        end
      end
    end

    // Report words, one credit each
    if (rpt_valid === 1'b1) begin
      report_outstanding++;
      if (report_outstanding > report_peak) begin
        report_peak = report_outstanding;
      end
      if (report_outstanding > RPT_CREDITS) begin
        fail($sformatf("report word without a credit: %s", describe(rpt_data)));
        report_outstanding = RPT_CREDITS;
      end
      if (discard) begin
        discarded++;
      end else if (rpt_data[63:62] == 2'b01) begin
        if (rpt_data[59:56] != 4'h0) begin
          fail($sformatf("attack word with bits 59:56 set: %016h", rpt_data));
        end
        if (received_count < MAX_RECEIVED_ATTACKS) begin
          received[received_count] = rpt_data;
          received_count++;
        end else begin
          fail("more attack words in one window than the bench holds");
        end
      end else if (rpt_data[63:62] == 2'b10) begin
        check_end(rpt_data);
      end else begin
        fail($sformatf("report word of unknown type: %016h", rpt_data));
      end
    end
  endtask

  // Inputs for the next rising edge

  task automatic drive_senders();
    logic [71:0] word;
    logic [31:0] noise;
    int head;
    for (int s = 0; s < LEVELS; s++) begin
      head = send_head[s];
      if (rst_n && head != send_tail[s] && credits[s] > 0 && cycle - win_end_cycle >= send_not_before[s][head]
          && chance(send_percent)) begin
        word = send_word[s][head];
        cand_valid[s] = 1'b1;
        cand_data[s*CAND_BITS +: CAND_BITS] = word;
        credits[s]--;
        send_head[s] = (head + 1) % SEND_DEPTH;
        words_sent++;
        if (rate_armed) begin
          if (rate_words[s] == 0) begin
            rate_first[s] = cycle;
          end
          rate_last[s] = cycle;
          rate_words[s]++;
        end
        if (word[CAND_MARKER_BIT]) begin
          if (markers_sent[s] < MAX_MARKERS) begin
            marker_cycle[s][markers_sent[s]] = cycle;
          end
          markers_sent[s]++;
        end
      end else begin
        cand_valid[s] = 1'b0;
        if (send_garbage) begin
          noise = bench_random();
          word[71:64] = noise[7:0];
          word[63:32] = bench_random();
          word[31:0] = bench_random();
          cand_data[s*CAND_BITS +: CAND_BITS] = word;
        end
      end
    end
  endtask

  task automatic drive_access();
    cfg_valid = 1'b1;
    cfg_write = cfg_request_write;
    cfg_addr = cfg_request_addr;
    if (cfg_request_write) begin
      cfg_wdata = cfg_request_data;
    end
    cfg_request = 1'b0;
    cfg_waiting = 1'b1;
    cfg_answered = 1'b0;
    cfg_sent_cycle = cycle;
  endtask

  task automatic drive_inputs();
    logic [31:0] noise;
    drive_senders();

    // Report stage frees one word a cycle while it flows
    rpt_credit = 1'b0;
    if (rst_n && report_mode == REPORT_FLOW && report_outstanding > 0 && chance(report_percent)) begin
      rpt_credit = 1'b1;
      report_outstanding--;
    end

    win_end = 1'b0;
    if (win_end_request) begin
      win_end = 1'b1;
      win_end_request = 1'b0;
      win_end_cycle = cycle;
      pulses++;
      if (pulses < MAX_MARKERS + 2) begin
        pulse_cycle[pulses] = cycle;
      end
    end

    // Idle access lines carry noise, so reads must not write
    noise = bench_random();
    cfg_valid = 1'b0;
    cfg_write = noise[31];
    cfg_addr = noise[CFG_ADDR_BITS-1:0];
    cfg_wdata = bench_random();
    if (cfg_request) begin
      drive_access();
    end
  endtask

  task automatic tick();
    rst_n_sampled = rst_n;
    @(negedge clk);
    cycle++;
    sample_outputs();
    drive_inputs();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (errors >= ERROR_STOP) begin
      finish_run();
    end
  endtask

  // Program operations

  task automatic reset_bench_state();
    for (int s = 0; s < LEVELS; s++) begin
      send_head[s] = 0;
      send_tail[s] = 0;
      credits[s] = CAND_CREDITS;
      markers_sent[s] = 0;
    end
    report_outstanding = 0;
    pulses = 0;
    win_end_cycle = cycle;
    windows_seen = 0;
    discard = 1'b0;
    cfg_waiting = 1'b0;
    cfg_request = 1'b0;
    win_end_request = 1'b0;
    clear_window();
  endtask

  task automatic op_reset(input logic [127:0] line);
    logic [127:0] next_line;
    if (expected_head != expected_total) begin
      fail($sformatf("reset with %0d windows still to come", expected_total - expected_head));
      expected_head = expected_total;
    end
    rst_n = 1'b0;
    repeat (int'(line[95:64])) begin
      tick();
    end
    reset_bench_state();
    reset_count++;

    // The roll-up registers rst_n at its port like every other input, so its first cycle out of reset takes the
    // inputs sampled at edge 2. An access marked first is sampled there.
    rst_n = 1'b1;
    tick();
    if (program_index < program_count + 1) begin
      next_line = program_lines[program_index];
      if (next_line[127:120] == OP_ACCESS && next_line[112 + ACCESS_FIRST]) begin
        cfg_request_write = next_line[112 + ACCESS_WRITE];
        cfg_request_addr = next_line[105:96];
        cfg_request_data = next_line[31:0];
        drive_access();
      end
    end
    note($sformatf("reset %0d released at cycle %0d", reset_count, cycle));
  endtask

  task automatic op_access(input logic [127:0] line);
    bit write;
    bit answered;
    bit poll;
    logic [9:0] addr;
    logic [31:0] expected;
    logic [31:0] mask;
    int waited;
    int polled;
    write = line[112 + ACCESS_WRITE];
    answered = line[112 + ACCESS_ANSWERED];
    poll = line[112 + ACCESS_POLL];
    addr = line[105:96];
    expected = line[95:64];
    mask = line[63:32];
    polled = 0;
    forever begin
      if (!line[112 + ACCESS_FIRST] || polled > 0) begin
        cfg_request = 1'b1;
        cfg_request_write = write;
        cfg_request_addr = addr;
        cfg_request_data = line[31:0];
      end
      accesses++;
      tick();
      waited = 0;
      while (!cfg_answered && waited < (answered ? ANSWER_LIMIT : NO_ANSWER_CYCLES)) begin
        tick();
        waited++;
      end
      if (!answered) begin
        if (cfg_answered) begin
          fail($sformatf("%s of %03h answered, the roll-up does not own it", access_name(write), addr));
        end
        cfg_waiting = 1'b0;
        cfg_answered = 1'b0;
        return;
      end
      if (!cfg_answered) begin
        fail($sformatf("%s of %03h not answered within %0d cycles", access_name(write), addr, ANSWER_LIMIT));
        cfg_waiting = 1'b0;
        return;
      end
      cfg_answered = 1'b0;
      if (write) begin
        if (cfg_answer !== 32'h0) begin
          fail($sformatf("write of %03h answered with data %08h", addr, cfg_answer));
        end
        return;
      end
      if ((cfg_answer & mask) === (expected & mask)) begin
        return;
      end
      if (!poll || polled >= POLL_LIMIT) begin
        fail($sformatf("read of %03h gives %08h, expected %08h under mask %08h", addr, cfg_answer, expected, mask));
        return;
      end
      polled += 1 + waited;
      repeat (4) begin
        tick();
      end
      polled += 4;
    end
  endtask

  task automatic op_candidate(input logic [127:0] line);
    int s;
    s = int'(line[109:108]);
    if ((send_tail[s] + 1) % SEND_DEPTH == send_head[s]) begin
      fail($sformatf("send queue of slice %0d full", s));
      return;
    end
    send_word[s][send_tail[s]] = command_word(line);
    send_not_before[s][send_tail[s]] = longint'(command_not_before(line));
    send_tail[s] = (send_tail[s] + 1) % SEND_DEPTH;
  endtask

  task automatic op_send_wait();
    int waited;
    waited = 0;
    while (waited < SEND_LIMIT && (send_head[0] != send_tail[0] || send_head[1] != send_tail[1]
                                   || send_head[2] != send_tail[2] || send_head[3] != send_tail[3])) begin
      tick();
      waited++;
    end
    if (waited >= SEND_LIMIT) begin
      fail($sformatf("candidates still unsent after %0d cycles, credits %0d %0d %0d %0d", SEND_LIMIT, credits[0],
                     credits[1], credits[2], credits[3]));
    end

    // While it collects, the roll-up takes a word from every slice every two cycles or faster
    if (rate_armed) begin
      for (int s = 0; s < LEVELS; s++) begin
        if (rate_words[s] > 1) begin
          rate_checked++;
          if (rate_last[s] - rate_first[s] > longint'(2 * (rate_words[s] - 1) + rate_slack)) begin
            fail($sformatf("slice %0d sent %0d words in %0d cycles, slower than one every two cycles", s,
                           rate_words[s], rate_last[s] - rate_first[s] + 1));
          end
        end
      end
      rate_armed = 1'b0;
    end
  endtask

  task automatic op_reports_wait(input logic [127:0] line);
    int waited;
    int limit;
    limit = line[95:64] != 0 ? int'(line[95:64]) : REPORT_LIMIT;
    waited = 0;
    while (waited < limit && expected_head < expected_total) begin
      tick();
      waited++;
    end
    if (expected_head < expected_total) begin
      fail($sformatf("window %0d not reported within %0d cycles", windows_seen, limit));
    end
  endtask

  task automatic op_credits_wait();
    int waited;
    waited = 0;
    while (waited < CREDIT_LIMIT
           && (credits[0] != CAND_CREDITS || credits[1] != CAND_CREDITS || credits[2] != CAND_CREDITS
               || credits[3] != CAND_CREDITS)) begin
      tick();
      waited++;
    end
    if (waited >= CREDIT_LIMIT) begin
      fail($sformatf("credits not returned: %0d %0d %0d %0d", credits[0], credits[1], credits[2], credits[3]));
    end
  endtask

  task automatic op_window(input logic [127:0] line);
    if (expected_total >= MAX_WINDOWS) begin
      fail("more windows than the bench holds");
      return;
    end
    expected_end[expected_total] = line[63:0];
    expected_exact[expected_total] = line[112 + WINDOW_EXACT];
    expected_first[expected_total] = expected_attack_total;
    expected_count[expected_total] = int'(line[95:64]);
    expected_total++;
  endtask

  task automatic op_attack(input logic [127:0] line);
    if (expected_attack_total >= MAX_EXPECTED_ATTACKS) begin
      fail("more attack words than the bench holds");
      return;
    end
    expected_attacks[expected_attack_total] = line[63:0];
    expected_attack_total++;
  endtask

  task automatic op_end();
    repeat (64) begin
      tick();
    end
    if (expected_head != expected_total) begin
      fail($sformatf("%0d windows never reported", expected_total - expected_head));
    end
    if (received_count != 0) begin
      fail($sformatf("%0d attack words without an end word", received_count));
    end
    for (int s = 0; s < LEVELS; s++) begin
      if (send_head[s] != send_tail[s]) begin
        fail($sformatf("slice %0d still has words to send", s));
      end
    end
  endtask

  // Program file

  task automatic load_program();
    string path;
    logic [127:0] header;
    path = {case_folder, "/rollup_", test_name, ".prog.hex"};
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_lines[i] = '0;
    end
    $readmemh(path, program_lines);
    header = program_lines[0];
    if (header[63:48] != PROGRAM_MAGIC || header[47:40] != FILE_PROGRAM) begin
      fail($sformatf("program file %s is missing or has no header", path));
      return;
    end
    program_count = int'(header[31:0]);
    if (program_count > PROGRAM_DEPTH - 1) begin
      fail($sformatf("program file %s holds %0d lines, the bench takes %0d", path, program_count, PROGRAM_DEPTH - 1));
      program_count = 0;
      return;
    end
    if (program_lines[program_count][127:120] != OP_END) begin
      fail($sformatf("program file %s does not end with its end line", path));
    end
    note($sformatf("program %s, %0d lines", path, program_count));
  endtask

  task automatic run_program();
    logic [127:0] line;
    while (program_index <= program_count) begin
      line = program_lines[program_index];
      program_index++;
      case (line[127:120])
        OP_RESET: op_reset(line);
        OP_ACCESS: op_access(line);
        OP_WIN_END: begin
          win_end_request = 1'b1;
          tick();
        end
        OP_CANDIDATE: op_candidate(line);
        OP_SEND_WAIT: op_send_wait();
        OP_IDLE: begin
          repeat (int'(line[95:64])) begin
            tick();
          end
        end
        OP_WAIT_UNTIL: begin
          while (edge_count < longint'(line[95:64])) begin
            tick();
          end
        end
        OP_REPORTS_WAIT: op_reports_wait(line);
        OP_CREDITS_WAIT: op_credits_wait();
        OP_REPORT_MODE: begin
          report_mode = line[119:112];
          report_percent = int'(line[95:64]);
        end
        OP_SEND_MODE: begin
          send_percent = int'(line[95:64]);
          send_garbage = line[112 + SEND_GARBAGE];
        end
        OP_WINDOW: op_window(line);
        OP_ATTACK: op_attack(line);
        OP_DISCARD: discard = 1'b1;
        OP_LIMIT: watchdog_cycles = longint'(line[95:64]);
        OP_FIGURE: $display("FIGURE cycles %0d", cycle);
        OP_STEP: note($sformatf("step %0d at cycle %0d", line[95:64], cycle));
        OP_RATE: begin
          rate_armed = 1'b1;
          rate_slack = int'(line[95:64]);
          for (int s = 0; s < LEVELS; s++) begin
            rate_words[s] = 0;
          end
        end
        OP_END: op_end();
        default: fail($sformatf("program line %0d has unknown operation %02h", program_index - 1, line[127:120]));
      endcase
    end
  endtask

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
    reset_bench_state();
    note($sformatf("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    load_program();
    if (errors == 0) begin
      clock_run = 1'b1;
      run_program();
    end
    finish_run();
  end

endmodule
