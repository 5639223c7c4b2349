// Heavy-hitter detector testbench

`timescale 1ns/1ps

module hhd_tb;
  import hhd_pkg::*;
  import hhd_tb_pkg::*;

  // Case file and table sizes
  localparam int CONFIG_DEPTH = 512;
  localparam int KEY_DEPTH = 8192;
  localparam int TRAFFIC_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 16384;
  localparam int TABLES = 16;
  localparam int ENTRIES = 256;
  localparam int SEGMENTS = 256;
  localparam int SECTIONS = 2;
  localparam int MAX_WINDOWS = 16;
  localparam int ATTACK_DEPTH = 1024;
  localparam int MAX_REGISTER_CHECKS = 64;
  localparam int OWN_TAGS = 128;
  localparam int ANSWER_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 20000;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_STOP = 200;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [31:0] key_data = '0;
  logic [511:0] bus_in_data = '0;
  logic [63:0] bus_in_side = '0;
  logic [511:0] bus_out_data;
  logic [63:0] bus_out_side;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hhd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .bus_in_data(bus_in_data),
    .bus_in_side(bus_in_side),
    .bus_out_data(bus_out_data),
    .bus_out_side(bus_out_side),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  int unsigned seed;
  real period_ns;
  real ring_offset_ns;
  bit clock_run = 1'b0;
  logic [31:0] bench_state;
  int errors = 0;
  longint watchdog_cycles = 64'd3_000_000;

  // Case files
  logic [63:0] config_words [CONFIG_DEPTH];
  logic [63:0] key_words [KEY_DEPTH];
  logic [63:0] traffic_words [TRAFFIC_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];
  int config_count;
  int key_count;
  int traffic_count;
  int expect_count;

  // Expected windows, grouped in sections separated by core resets
  int section_count;
  int section_first [SECTIONS];
  int section_windows [SECTIONS];
  longint window_start [SECTIONS][MAX_WINDOWS + 3];
  int start_count [SECTIONS];
  int window_total;
  int window_number [SECTIONS * MAX_WINDOWS];
  int window_first [SECTIONS * MAX_WINDOWS];
  int window_words [SECTIONS * MAX_WINDOWS];
  bit window_exact [SECTIONS * MAX_WINDOWS];
  longint expected_keys [SECTIONS][MAX_WINDOWS];
  bit expected_keys_given [SECTIONS][MAX_WINDOWS];
  longint emitted_through [MAX_WINDOWS][LEVELS];
  bit emitted_given [MAX_WINDOWS];
  logic [9:0] check_addr [MAX_REGISTER_CHECKS];
  logic [31:0] check_value [MAX_REGISTER_CHECKS];
  int check_count;
  longint run_param [16];
  bit run_param_given [16];
  int probe_count;
  int probe_window [MAX_WINDOWS];
  longint probe_cycle [MAX_WINDOWS];

  // Report checking
  int current_section = 0;
  int next_window = 0;
  logic [63:0] attack_buffer [ATTACK_DEPTH];
  int attack_count = 0;
  bit allow_loss = 1'b0;
  logic [63:0] end_seen [MAX_WINDOWS];
  int end_edge_seen [MAX_WINDOWS];
  int report_cycles_max = -1;
  int report_cycles_measured = 0;
  longint last_ready_low = -1;
  bit rpt_pending = 1'b0;
  logic [63:0] rpt_pending_data;
  longint words_received = 0;

  // Core side timing
  int core_edge = 0;
  longint core_total = 0;
  int reset_edges = 0;
  int core_reset_count = 0;
  bit rst_request = 1'b0;

  // Key player
  int key_phase = 0;
  bit key_hold = 1'b0;
  int key_index = 0;
  int key_limit = 0;
  int key_second_first = -1;
  logic [31:0] entry_base [TABLES][ENTRIES];
  logic [31:0] entry_mask [TABLES][ENTRIES];
  logic [15:0] entry_cumulative [TABLES][ENTRIES];
  int table_size [TABLES];
  int segment_total = 0;
  int segment_phase [SEGMENTS];
  int segment_mode [SEGMENTS];
  int segment_table [SEGMENTS];
  int segment_period [SEGMENTS];
  longint segment_start [SEGMENTS];
  int segment_count [SEGMENTS];
  logic [31:0] segment_sum [SEGMENTS];
  logic [31:0] phase_seed [SECTIONS];
  int segment_index = 0;
  int segment_made = 0;
  logic [31:0] segment_accumulator = '0;
  logic [31:0] traffic_state;

  // Accepted-key bookkeeping, from the key input rule
  longint accepted_total = 0;
  longint first_accepted = -1;
  longint last_accepted = -1;
  bit last_accepted_valid = 1'b0;
  longint overrun_total = 0;
  longint drop_total = 0;
  longint accepted_in_window [MAX_WINDOWS];

  // Keys injected by the test sequence, outside the case files
  int inject_gaps [$];
  int inject_countdown = 0;
  bit inject_in_reset = 1'b0;

  // Keys offered with scan_mode high
  int test_mode_keys = 0;
  bit test_mode_done = 1'b0;

  // Report ready and pass-through bus stimulus
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int stall_left = 0;
  int run_left = 0;
  int bus_valid_percent = 0;
  logic bus_history_valid [2];
  logic [511:0] bus_history_data [2];
  logic [63:0] bus_history_side [2];
  int bus_history_edge [2];
  bit bus_known = 1'b0;
  logic [511:0] bus_last_data;
  logic [63:0] bus_last_side;
  longint bus_transfers = 0;

  // Ring side timing
  longint ring_count = 0;
  int ring_edge = 0;
  int ring_core_edge = 0;
  int ring_reset_edges = 0;
  int ring_reset_count = 0;
  bit ring_rst_request = 1'b0;

  // Ring master transmit side
  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    logic own;
    logic [6:0] tag;
    logic [1:0] gate_kind;
    logic [15:0] gate_value;
    logic cancel_core;
  } tx_frame_t;
  tx_frame_t tx_queue [$];
  tx_frame_t tx_now;
  int tx_phase = 0;
  int tx_idle = 0;
  int tx_gap = 2;
  bit tx_word_header = 1'b0;
  bit tx_word_data = 1'b0;
  bit tx_hold = 1'b0;
  bit tx_random_gap = 1'b1;
  bit background_forward = 1'b0;
  logic [6:0] forward_tag = '0;

  // Own requests, by tag
  typedef enum int {
    OWN_FREE,
    OWN_QUEUED,
    OWN_SENT,
    OWN_ANSWERED,
    OWN_LOST
  } own_state_t;
  own_state_t own_state [OWN_TAGS];
  logic [31:0] own_header [OWN_TAGS];
  logic [1:0] own_status [OWN_TAGS];
  logic [31:0] own_rdata [OWN_TAGS];
  longint own_header_count [OWN_TAGS];
  int own_header_core_edge [OWN_TAGS];
  int own_core_resets [OWN_TAGS];
  longint own_answer_count [OWN_TAGS];
  int own_answer_core_edge [OWN_TAGS];
  int own_busy_ref [OWN_TAGS];
  int next_tag = 0;
  int busy_answers = 0;
  bit ring_lock = 1'b0;

  // Ring output side
  logic [63:0] forward_queue [$];
  bit out_have_header = 1'b0;
  logic [31:0] out_header;
  longint forwarded_frames = 0;

  // Register shadows for the ring stream
  localparam int SCRATCH = 14;
  logic [9:0] scratch_addr [SCRATCH];
  logic [31:0] scratch_value [SCRATCH];
  logic [31:0] scratch_other [SCRATCH];
  bit scratch_uncertain [SCRATCH];
  bit stream_enable = 1'b0;
  bit stream_busy = 1'b0;
  int stream_kind = 0;
  longint stream_accesses = 0;

  // Messages

  function automatic string decode_report(input logic [63:0] word);
    if (word[63:62] == 2'b01) begin
      return $sformatf("attack level %0d prefix %08h count %0d", word[61:60], word[55:24], word[23:0]);
    end
    if (word[63:62] == 2'b10) begin
      return $sformatf("end window %0d flags %04b lost %0d heavy %0d attacks %0d", word[47:32], word[61:58],
                       word[57:48], word[31:16], word[15:0]);
    end
    return $sformatf("word %016h", word);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("MISMATCH edge %0d (%0t): %s", core_edge, $time, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("hhd_tb: %s", text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("hhd_tb: %s done after %0d core cycles, no mismatch", test_name, core_total);
      $display("BENCH PASS");
    end else begin
      $display("hhd_tb: %s stopped after %0d core cycles with %0d mismatches", test_name, core_total, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [31:0] bench_random();
    bench_state = xorshift(bench_state);
    return bench_state;
  endfunction

  // Case files

  function automatic int file_length(input logic [63:0] word, input logic [7:0] kind, input string name, input int depth);
    if (word[63:48] != CASE_MAGIC || word[47:40] != kind) begin
      fail($sformatf("case file %s is missing or has no header", name));
      return 0;
    end
    if (int'(word[31:0]) > depth - 1) begin
      fail($sformatf("case file %s holds %0d words, the bench takes %0d", name, word[31:0], depth - 1));
      return 0;
    end
    return int'(word[31:0]);
  endfunction

  task automatic load_cases();
    string base;
    int section;
    int window;
    int level;
    int table_id;
    logic [7:0] kind;
    base = {case_folder, "/", test_name};
    for (int i = 0; i < CONFIG_DEPTH; i++) config_words[i] = '0;
    for (int i = 0; i < KEY_DEPTH; i++) key_words[i] = '0;
    for (int i = 0; i < TRAFFIC_DEPTH; i++) traffic_words[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = '0;
    $readmemh({base, ".cfg.hex"}, config_words);
    $readmemh({base, ".keys.hex"}, key_words);
    $readmemh({base, ".traffic.hex"}, traffic_words);
    $readmemh({base, ".expect.hex"}, expect_words);
    config_count = file_length(config_words[0], FILE_CONFIG, {base, ".cfg.hex"}, CONFIG_DEPTH);
    key_count = file_length(key_words[0], FILE_KEYS, {base, ".keys.hex"}, KEY_DEPTH);
    traffic_count = file_length(traffic_words[0], FILE_TRAFFIC, {base, ".traffic.hex"}, TRAFFIC_DEPTH);
    expect_count = file_length(expect_words[0], FILE_EXPECT, {base, ".expect.hex"}, EXPECT_DEPTH);

    // Split the explicit keys at the reset marker
    key_index = 1;
    key_limit = key_count + 1;
    for (int i = 1; i <= key_count; i++) begin
      if (key_words[i][63:32] == KEY_RESET_MARK) begin
        key_limit = i;
        key_second_first = i + 1;
      end
    end

    // Traffic tables and segments
    for (int t = 0; t < TABLES; t++) table_size[t] = 0;
    phase_seed[0] = 32'h1;
    phase_seed[1] = 32'h1;
    for (int i = 1; i <= traffic_count; i++) begin
      kind = traffic_words[i][63:56];
      table_id = int'(traffic_words[i][55:48]);
      if ((kind == TRAFFIC_ENTRY || kind == TRAFFIC_MASK) && (table_id >= TABLES || table_size[table_id] >= ENTRIES)) begin
        fail($sformatf("traffic word %0d names table %0d beyond the bench's tables", i, table_id));
        continue;
      end
      case (kind)
        TRAFFIC_SEED: phase_seed[traffic_words[i][48]] = traffic_words[i][31:0];
        TRAFFIC_ENTRY: begin
          entry_base[table_id][table_size[table_id]] = traffic_words[i][31:0];
          entry_cumulative[table_id][table_size[table_id]] = traffic_words[i][47:32];
        end
        TRAFFIC_MASK: begin
          entry_mask[table_id][table_size[table_id]] = traffic_words[i][31:0];
          table_size[table_id]++;
        end
        TRAFFIC_SEGMENT: begin
          if (segment_total >= SEGMENTS) begin
            fail("traffic program has more segments than the bench holds");
            break;
          end
          segment_phase[segment_total] = int'(traffic_words[i][55:52]);
          segment_mode[segment_total] = int'(traffic_words[i][51:48]);
          segment_table[segment_total] = int'(traffic_words[i][47:40]);
          segment_period[segment_total] = int'(traffic_words[i][39:32]);
          segment_start[segment_total] = longint'($signed(traffic_words[i][31:0]));
        end
        TRAFFIC_COUNT: segment_count[segment_total] = int'(traffic_words[i][31:0]);
        TRAFFIC_SUM: begin
          segment_sum[segment_total] = traffic_words[i][31:0];
          segment_total++;
        end
        default: fail($sformatf("traffic word %0d of unknown kind %02h", i, kind));
      endcase
    end
    traffic_state = phase_seed[0];

    // Expected windows and checks
    section_count = 1;
    section_first[0] = 0;
    section_windows[0] = 0;
    start_count[0] = 0;
    window_total = 0;
    check_count = 0;
    probe_count = 0;
    for (int i = 0; i < 16; i++) run_param_given[i] = 1'b0;
    for (int w = 0; w < MAX_WINDOWS; w++) emitted_given[w] = 1'b0;
    for (int s = 0; s < SECTIONS; s++) begin
      for (int w = 0; w < MAX_WINDOWS; w++) expected_keys_given[s][w] = 1'b0;
    end
    for (int i = 1; i <= expect_count; i++) begin
      kind = expect_words[i][63:56];
      section = section_count - 1;
      case (kind)
        EXPECT_WINDOW: begin
          window_number[window_total] = int'(expect_words[i][47:32]);
          window_exact[window_total] = expect_words[i][48];
          window_words[window_total] = int'(expect_words[i][31:16]);
          window_first[window_total] = i + 1;
          i += window_words[window_total];
          window_total++;
          section_windows[section]++;
        end
        EXPECT_REGISTER: begin
          check_addr[check_count] = expect_words[i][41:32];
          check_value[check_count] = expect_words[i][31:0];
          check_count++;
        end
        EXPECT_KEYS: begin
          window = int'(expect_words[i][47:32]);
          expected_keys[section][window] = longint'(expect_words[i][31:0]);
          expected_keys_given[section][window] = 1'b1;
        end
        EXPECT_RESTART: begin
          section_first[section_count] = window_total;
          section_windows[section_count] = 0;
          start_count[section_count] = 0;
          section_count++;
        end
        EXPECT_START: begin
          window_start[section][start_count[section]] = longint'($signed(expect_words[i][31:0]));
          start_count[section]++;
        end
        EXPECT_PARAM: begin
          run_param[expect_words[i][51:48]] = longint'(expect_words[i][31:0]);
          run_param_given[expect_words[i][51:48]] = 1'b1;
        end
        EXPECT_EMITTED: begin
          window = int'(expect_words[i][47:32]);
          level = int'(expect_words[i][49:48]);
          emitted_through[window][level] = longint'(expect_words[i][31:0]);
          emitted_given[window] = 1'b1;
        end
        EXPECT_PROBE: begin
          if (probe_count < MAX_WINDOWS) begin
            probe_window[probe_count] = int'(expect_words[i][47:32]);
            probe_cycle[probe_count] = longint'($signed(expect_words[i][31:0]));
            probe_count++;
          end else begin
            fail("expect file has more probes than the bench holds");
          end
        end
        default: fail($sformatf("expect word %0d of unknown kind %02h", i, kind));
      endcase
    end
    for (int s = 0; s < section_count; s++) begin
      if (start_count[s] < section_windows[s] + 2) begin
        fail($sformatf("expect file gives %0d window starts for %0d windows", start_count[s], section_windows[s]));
      end
    end
    note($sformatf("cases: %0d settings, %0d keys, %0d traffic segments, %0d windows, %0d register checks",
                   config_count, key_count, segment_total, window_total, check_count));
  endtask

  function automatic longint param(input int id);
    if (!run_param_given[id]) begin
      fail($sformatf("expect file has no run parameter %0d", id));
      return 0;
    end
    return run_param[id];
  endfunction

  // Clocks

  initial begin
    wait (clock_run);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clock_run);
    #(ring_offset_ns);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Key player

  function automatic logic [31:0] traffic_key(input int segment, input int made);
    logic [31:0] pick;
    logic [31:0] host;
    int table_id;
    int entry;
    table_id = segment_table[segment];
    traffic_state = xorshift(traffic_state);
    pick = traffic_state;
    traffic_state = xorshift(traffic_state);
    host = traffic_state;
    entry = 0;
    if (segment_mode[segment] == 0) begin
      while (entry < table_size[table_id] - 1 && pick[31:16] >= entry_cumulative[table_id][entry]) begin
        entry++;
      end
    end else begin
      entry = made % table_size[table_id];
    end
    return entry_base[table_id][entry] | (host & entry_mask[table_id][entry]);
  endfunction

  function automatic int window_of(input longint cycle);
    for (int w = 0; w + 1 < start_count[current_section] && w < MAX_WINDOWS; w++) begin
      if (cycle >= window_start[current_section][w] && cycle < window_start[current_section][w + 1]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void tally_key(input longint cycle);
    int window;
    if (cycle < 3 - READY_EDGE) begin
      return;
    end
    if (cycle < 0) begin
      drop_total++;
      return;
    end
    if (last_accepted_valid && last_accepted == cycle - 1) begin
      overrun_total++;
      return;
    end
    accepted_total++;
    last_accepted = cycle;
    last_accepted_valid = 1'b1;
    if (first_accepted < 0) begin
      first_accepted = cycle;
    end
    window = window_of(cycle);
    if (window >= 0) begin
      accepted_in_window[window]++;
    end
  endfunction

  function automatic void play_keys(input longint cycle, output bit valid, output logic [31:0] data);
    longint next;
    logic [31:0] key;
    valid = 1'b0;
    data = '0;
    if (key_hold) begin
      return;
    end

    // Take an explicit key
    while (key_index < key_limit && longint'($signed(key_words[key_index][63:32])) < cycle) begin
      fail($sformatf("explicit key for cycle %0d was not played", $signed(key_words[key_index][63:32])));
      key_index++;
    end
    if (key_index < key_limit && longint'($signed(key_words[key_index][63:32])) == cycle) begin
      valid = 1'b1;
      data = key_words[key_index][31:0];
      key_index++;
    end

    // Take a traffic key
    if (segment_index < segment_total && segment_phase[segment_index] == key_phase) begin
      next = segment_start[segment_index] + longint'(segment_made) * longint'(segment_period[segment_index]);
      if (next < cycle) begin
        fail($sformatf("traffic segment %0d fell behind at cycle %0d", segment_index, cycle));
        segment_made = segment_count[segment_index];
      end else if (next == cycle) begin
        key = traffic_key(segment_index, segment_made);
        if (valid) begin
          fail($sformatf("explicit key and traffic key share cycle %0d", cycle));
        end
        valid = 1'b1;
        data = key;
        segment_accumulator += key;
        segment_made++;
      end
      if (segment_made >= segment_count[segment_index]) begin
        if (segment_accumulator != segment_sum[segment_index]) begin
          fail($sformatf("traffic segment %0d sum %08h, the case file says %08h", segment_index,
                         segment_accumulator, segment_sum[segment_index]));
        end
        segment_index++;
        segment_made = 0;
        segment_accumulator = '0;
      end
    end

    if (valid) begin
      tally_key(cycle);
    end
  endfunction

  // Switch the key player to the keys after a core reset
  task automatic start_second_key_phase();
    if (key_index < key_limit) begin
      fail($sformatf("%0d explicit keys before the core reset were not played", key_limit - key_index));
    end
    while (segment_index < segment_total && segment_phase[segment_index] == 0) begin
      fail($sformatf("traffic segment %0d before the core reset was not finished", segment_index));
      segment_index++;
    end
    segment_made = 0;
    segment_accumulator = '0;
    traffic_state = phase_seed[1];
    if (key_second_first > 0) begin
      key_index = key_second_first;
      key_limit = key_count + 1;
    end
    key_phase = 1;
    accepted_total = 0;
    first_accepted = -1;
    last_accepted = -1;
    last_accepted_valid = 1'b0;
    overrun_total = 0;
    drop_total = 0;
    for (int w = 0; w < MAX_WINDOWS; w++) accepted_in_window[w] = 0;
  endtask

  // Report ready pattern, short and long stalls
  function automatic logic next_ready();
    logic [31:0] pick;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (run_left > 0) begin
          run_left--;
          return 1'b1;
        end
        pick = bench_random();
        if (pick[3:0] == 4'd0) begin
          stall_left = 200 + int'(pick[15:4] % 2800);
        end else begin
          stall_left = 1 + int'(pick[7:4]);
        end
        run_left = 1 + int'(pick[24:16] % 400);
        stall_left--;
        return 1'b0;
      end
    endcase
  endfunction

  // Core-side stimulus, changed at the falling edge
  always @(negedge clk) begin : core_driver
    longint cycle;
    bit valid;
    logic [31:0] data;
    logic [31:0] pick;

    // Apply the core reset request
    if (rst_n && !rst_request) begin
      core_reset_count++;
    end
    rst_n = rst_request;

    // Keys
    valid = 1'b0;
    data = '0;
    if (rst_n) begin
      cycle = longint'(core_edge) + 1 - READY_EDGE;
      play_keys(cycle, valid, data);
    end
    if (!valid && inject_in_reset && !rst_n && core_total[0]) begin
      valid = 1'b1;
      data = bench_random();
    end
    if (inject_countdown > 0) begin
      inject_countdown--;
    end else if (inject_gaps.size() > 0) begin
      inject_countdown = inject_gaps.pop_front() - 1;
      if (valid) begin
        fail("injected key meets a case file key");
      end
      valid = 1'b1;
      data = bench_random();
    end
    key_valid = valid;
    key_data = valid ? data : bench_random();
    if (valid && scan_mode) begin
      test_mode_keys++;
    end

    // Report ready
    rpt_ready = next_ready();

    // Pass-through bus
    if (bus_valid_percent > 0) begin
      pick = bench_random();
      for (int i = 0; i < 16; i++) begin
        bus_in_data[32 * i +: 32] = bench_random();
      end
      bus_in_side = {bench_random(), bench_random()};
      bus_in_side[0] = int'(pick % 100) < bus_valid_percent;
    end else begin
      bus_in_side[0] = 1'b0;
    end
  end

  // Pass-through bus, two edges of latency
  function automatic void check_bus();
    int edge_in;
    bit passes;
    if (!rst_n) begin
      if (reset_edges >= 3 && bus_out_side[0]) begin
        fail("bus_out_side[0] high during core reset");
      end
      bus_known = 1'b0;
    end else begin
      edge_in = bus_history_edge[1];
      passes = edge_in >= 3 && edge_in + 2 == core_edge;
      if (!passes) begin
        if (core_edge >= 1 && bus_out_side[0]) begin
          fail($sformatf("bus_out_side[0] high at edge %0d after the core reset", core_edge));
        end
      end else if (bus_history_valid[1]) begin
        if (bus_out_data !== bus_history_data[1] || bus_out_side !== bus_history_side[1]) begin
          fail($sformatf("bus output differs from the input of edge %0d (side %016h, expected %016h)", edge_in,
                         bus_out_side, bus_history_side[1]));
        end
        bus_known = 1'b1;
        bus_last_data = bus_history_data[1];
        bus_last_side = bus_history_side[1];
        bus_transfers++;
      end else begin
        if (bus_out_side[0]) begin
          fail($sformatf("bus_out_side[0] high two edges after an invalid input at edge %0d", edge_in));
        end
        if (bus_known && (bus_out_data !== bus_last_data || bus_out_side[63:1] !== bus_last_side[63:1])) begin
          fail("bus output changed after an invalid input");
        end
      end
    end

    // Shift in this edge's input
    bus_history_valid[1] = bus_history_valid[0];
    bus_history_data[1] = bus_history_data[0];
    bus_history_side[1] = bus_history_side[0];
    bus_history_edge[1] = bus_history_edge[0];
    bus_history_valid[0] = bus_in_side[0];
    bus_history_data[0] = bus_in_data;
    bus_history_side[0] = bus_in_side;
    bus_history_edge[0] = rst_n ? core_edge : -10;
  endfunction

  // Reports

  function automatic void sort_attacks();
    logic [63:0] word;
    int j;
    for (int i = 1; i < attack_count; i++) begin
      word = attack_buffer[i];
      j = i - 1;
      while (j >= 0 && attack_buffer[j] > word) begin
        attack_buffer[j + 1] = attack_buffer[j];
        j--;
      end
      attack_buffer[j + 1] = word;
    end
  endfunction

  function automatic void compare_attacks(input int window, input int first, input int count);
    int seen;
    int want;
    int shown;
    seen = 0;
    want = 0;
    shown = 0;
    sort_attacks();
    while (seen < attack_count || want < count) begin
      if (want < count && seen < attack_count && expect_words[first + want] == attack_buffer[seen]) begin
        seen++;
        want++;
      end else if (want < count && (seen >= attack_count || expect_words[first + want] < attack_buffer[seen])) begin
        if (shown < 8) begin
          fail($sformatf("window %0d: missing %s", window, decode_report(expect_words[first + want])));
        end else begin
          errors++;
        end
        shown++;
        want++;
      end else begin
        if (shown < 8) begin
          fail($sformatf("window %0d: unexpected %s", window, decode_report(attack_buffer[seen])));
        end else begin
          errors++;
        end
        shown++;
        seen++;
      end
    end
  endfunction

  function automatic void take_end_word(input logic [63:0] word);
    int index;
    int window;
    int first;
    int count;
    logic [63:0] expected_end;
    longint end_edge;
    longint following_end;
    longint latency;
    bit stalled;
    bit loss;

    if (!word[61] && !word[60] && word[57:48] != '0) begin
      fail($sformatf("end word %016h counts %0d lost entries without a dropped or forced flag", word, word[57:48]));
    end
    if (next_window >= section_windows[current_section]) begin
      fail($sformatf("unexpected %s", decode_report(word)));
      attack_count = 0;
      return;
    end
    window = next_window;
    index = section_first[current_section] + window;
    first = window_first[index];
    count = window_words[index] - 1;
    expected_end = expect_words[first + count];
    if (int'(word[47:32]) != window_number[index]) begin
      fail($sformatf("%s where window %0d was due", decode_report(word), window_number[index]));
    end

    // Time from the window's end to its end word
    end_edge = READY_EDGE + window_start[current_section][window + 1];
    following_end = READY_EDGE + window_start[current_section][window + 2];
    latency = longint'(core_edge) - end_edge;
    stalled = last_ready_low >= end_edge;
    if (!stalled) begin
      report_cycles_measured++;
      if (latency > report_cycles_max) begin
        report_cycles_max = int'(latency);
      end
      if (latency > REPORT_LIMIT) begin
        fail($sformatf("window %0d end word came %0d cycles after the window's end", window, latency));
      end
    end
    if (word[58] && core_edge <= following_end) begin
      fail($sformatf("window %0d end word flagged late before the following window ended", window));
    end
    if (!word[58] && core_edge > following_end + 64 && last_ready_low < following_end) begin
      fail($sformatf("window %0d end word came after the following window ended, not flagged late", window));
    end

    // Contents
    loss = word[61] || word[60];
    if (window < MAX_WINDOWS) begin
      end_seen[window] = word;
      end_edge_seen[window] = core_edge;
    end
    if (int'(word[15:0]) != attack_count) begin
      fail($sformatf("window %0d end word counts %0d attack words, %0d came", window, word[15:0], attack_count));
    end
    if (word[31:16] < word[15:0]) begin
      fail($sformatf("window %0d end word has fewer heavy hitters than attacks", window));
    end
    if (loss && allow_loss) begin
      note($sformatf("window %0d: lossy, %s, %0d cycles after its end", window, decode_report(word), latency));
    end else if (window_exact[index]) begin
      compare_attacks(window, first, count);
      if ((word & ~(64'd1 << 58)) != expected_end) begin
        fail($sformatf("window %0d: %s, expected %s", window, decode_report(word), decode_report(expected_end)));
      end
      note($sformatf("window %0d checked: %0d attack words, %0d heavy hitters, end word after %0d cycles%s", window,
                     attack_count, word[31:16], latency, word[58] ? ", flagged late" : ""));
    end else begin
      if (word[61:59] != expected_end[61:59]) begin
        fail($sformatf("window %0d: %s, expected flags %03b", window, decode_report(word), expected_end[61:59]));
      end
      note($sformatf("window %0d left open by the specification: %0d attack words, %s", window, attack_count,
                     decode_report(word)));
    end
    attack_count = 0;
    next_window++;
  endfunction

  function automatic void take_report(input logic [63:0] word);
    words_received++;
    case (word[63:62])
      2'b01: begin
        if (word[59:56] != '0) begin
          fail($sformatf("attack word %016h has bits 59:56 set", word));
        end
        if (attack_count < ATTACK_DEPTH) begin
          attack_buffer[attack_count] = word;
          attack_count++;
        end else begin
          fail("more attack words in one window than the bench holds");
        end
      end
      2'b10: take_end_word(word);
      default: fail($sformatf("report word %016h of no known type", word));
    endcase
  endfunction

  // Report stream protocol
  function automatic void check_report_stream();
    bit quiet;
    quiet = (!rst_n && reset_edges >= 3) || (rst_n && core_edge <= 3);
    if (!rst_n || core_edge <= 3) begin
      if (quiet && rpt_valid) begin
        fail("rpt_valid high during core reset");
      end
      rpt_pending = 1'b0;
      return;
    end
    if (rpt_pending) begin
      if (!rpt_valid) begin
        fail("rpt_valid fell without a transfer");
      end else if (rpt_data != rpt_pending_data) begin
        fail($sformatf("rpt_data changed from %016h to %016h while stalled", rpt_pending_data, rpt_data));
      end
    end
    if (rpt_valid && rpt_ready) begin
      take_report(rpt_data);
      rpt_pending = 1'b0;
    end else begin
      rpt_pending = rpt_valid;
      rpt_pending_data = rpt_data;
    end
    if (!rpt_ready) begin
      last_ready_low = core_edge;
    end
  endfunction

  // Core-side sampling at the rising edge
  always @(posedge clk) begin : core_sampler
    core_total++;
    if (rst_n) begin
      core_edge++;
      reset_edges = 0;
    end else begin
      core_edge = 0;
      reset_edges++;
    end
    check_bus();
    check_report_stream();
    if (core_total > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, core_total));
      finish_run();
    end
    if (errors >= ERROR_STOP) begin
      note("too many mismatches, stopping");
      finish_run();
    end
  end

  // Ring master

  function automatic bit gate_open(input tx_frame_t frame);
    case (frame.gate_kind)
      2'd1: begin
        if (ring_core_edge > int'(frame.gate_value)) begin
          fail("ring access missed the first ring cycle after the core reset");
          return 1'b1;
        end
        return ring_core_edge == int'(frame.gate_value) && rst_n;
      end
      2'd2: begin
        if (ring_edge > int'(frame.gate_value)) begin
          fail("ring access missed the first ring cycle after the ring reset");
          return 1'b1;
        end
        return ring_edge == int'(frame.gate_value) && ring_rst_n;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic tx_frame_t forward_frame();
    tx_frame_t frame;
    logic [31:0] pick;
    pick = bench_random();
    frame = '0;
    forward_tag = forward_tag + 7'd1;
    frame.header = pick & 32'h30FF_03FF;
    frame.header[23:16] = {1'b1, forward_tag};
    if (pick[31]) begin
      frame.header[31] = 1'b1;
      frame.header[30] = pick[14];
    end else begin
      frame.header[31] = 1'b0;
      frame.header[30] = pick[14];
      frame.header[29:28] = 2'b00;
      frame.header[27:24] = 4'(1 + pick[27:24] % 3);
    end
    frame.data = bench_random();
    frame.own = 1'b0;
    return frame;
  endfunction

  // Ring-side stimulus, changed at the falling edge
  always @(negedge ring_clk) begin : ring_driver
    ring_rst_n = ring_rst_request;
    tx_word_header = 1'b0;
    tx_word_data = 1'b0;
    if (tx_phase == 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_now.data;
      tx_word_data = 1'b1;
      tx_phase = 2;
      tx_idle = 0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = bench_random();
      if (tx_phase == 2) begin
        tx_idle++;
        if (tx_idle > tx_gap) begin
          tx_phase = 0;
        end
      end
      if (tx_phase == 0 && !tx_hold) begin
        if (tx_queue.size() == 0 && background_forward && bench_random() % 12 == 0) begin
          tx_queue.push_back(forward_frame());
        end

        // A header sampled at ring edge 2 would have its data word read as a header at edge 3
        if (tx_queue.size() > 0 && !(ring_rst_n && ring_edge == 1) && gate_open(tx_queue[0])) begin
          tx_now = tx_queue.pop_front();
          ring_in_valid = 1'b1;
          ring_in_data = tx_now.header;
          tx_word_header = 1'b1;
          tx_phase = 1;
          tx_gap = 2;
          if (tx_random_gap) begin
            tx_gap = 2 + int'(bench_random() % 3);
          end
        end
      end
    end
  end

  // Drop everything that a ring reset loses
  function automatic void ring_flush();
    for (int t = 0; t < OWN_TAGS; t++) begin
      if (own_state[t] == OWN_SENT) begin
        own_state[t] = OWN_LOST;
      end
    end
    forward_queue.delete();
    out_have_header = 1'b0;
    ring_reset_count++;
  endfunction

  function automatic void record_header();
    bit lost;
    int tag;
    logic [31:0] header;
    lost = !ring_rst_n || ring_edge <= 2;
    header = tx_now.header;
    if (tx_now.own) begin
      tag = int'(tx_now.tag);
      own_header_count[tag] = ring_count;
      own_header_core_edge[tag] = ring_core_edge;
      own_core_resets[tag] = core_reset_count;
      own_busy_ref[tag] = -1;
      for (int t = 0; t < OWN_TAGS; t++) begin
        if (t != tag && own_state[t] == OWN_SENT) begin
          own_busy_ref[tag] = t;
        end
      end
      own_state[tag] = lost ? OWN_LOST : OWN_SENT;
    end else if (!lost) begin
      if (!header[HDR_RESPONSE]) begin
        header[27:24] = header[27:24] - 4'd1;
      end
      forward_queue.push_back({header, tx_now.data});
    end
  endfunction

  // Check an answer to an own request against the status rules
  function automatic void take_answer(input logic [31:0] header, input logic [31:0] data);
    int tag;
    int ref_tag;
    logic [31:0] request;
    logic [1:0] status;
    bit busy_required;
    bit busy_allowed;
    tag = int'(header[22:16]);
    if (own_state[tag] != OWN_SENT) begin
      fail($sformatf("ring answer %08h %08h to tag %0d, which awaits none", header, data, tag));
      return;
    end
    request = own_header[tag];
    if (header[HDR_WRITE] != request[HDR_WRITE] || header[9:0] != request[9:0] || header[15:10] != '0) begin
      fail($sformatf("ring answer header %08h does not match request %08h", header, request));
    end
    status = header[29:28];
    own_state[tag] = OWN_ANSWERED;
    own_status[tag] = status;
    own_rdata[tag] = data;
    own_answer_count[tag] = ring_count;
    own_answer_core_edge[tag] = core_edge;

    // Expected status
    if (status == 2'd3) begin
      fail($sformatf("ring answer %08h has reserved status 3", header));
    end else if (own_header_core_edge[tag] == 0) begin
      if (status != STATUS_ERROR) begin
        fail($sformatf("access to %03h during core reset answered %s", request[9:0], status_name(status)));
      end
    end else if (own_header_core_edge[tag] <= 2 || own_core_resets[tag] != core_reset_count) begin
      if (status == STATUS_BUSY) begin
        busy_answers++;
      end
    end else begin
      busy_required = 1'b0;
      busy_allowed = 1'b0;
      ref_tag = own_busy_ref[tag];
      if (ref_tag >= 0) begin
        if (own_state[ref_tag] == OWN_LOST) begin
          busy_allowed = 1'b1;
        end else if (own_state[ref_tag] == OWN_SENT || own_answer_count[ref_tag] >= own_header_count[tag] + 2) begin
          busy_required = 1'b1;
        end else begin
          busy_allowed = 1'b1;
        end
      end
      if (busy_required) begin
        if (status != STATUS_BUSY) begin
          fail($sformatf("access to %03h while another was held answered %s, not busy", request[9:0],
                         status_name(status)));
        end
      end else if (status == STATUS_BUSY && !busy_allowed) begin
        fail($sformatf("access to %03h answered busy with no access held", request[9:0]));
      end else if (status != STATUS_BUSY) begin
        if (unmapped(request[9:0]) && status != STATUS_ERROR) begin
          fail($sformatf("access to unmapped %03h answered %s", request[9:0], status_name(status)));
        end
        if (!unmapped(request[9:0]) && status != STATUS_DONE) begin
          fail($sformatf("access to %03h answered %s", request[9:0], status_name(status)));
        end
      end
      if (status == STATUS_BUSY) begin
        busy_answers++;
      end
    end
    if (status == STATUS_DONE && request[HDR_WRITE] && data != '0) begin
      fail($sformatf("write answer for %03h carries data %08h", request[9:0], data));
    end
  endfunction

  function automatic void take_frame(input logic [31:0] header, input logic [31:0] data);
    logic [63:0] expected;
    if (header[HDR_RESPONSE] && !header[23]) begin
      take_answer(header, data);
    end else if (forward_queue.size() == 0) begin
      fail($sformatf("unexpected ring frame %08h %08h", header, data));
    end else begin
      expected = forward_queue.pop_front();
      forwarded_frames++;
      if ({header, data} != expected) begin
        fail($sformatf("forwarded frame %08h %08h, expected %08h %08h", header, data, expected[63:32],
                       expected[31:0]));
      end
    end
  endfunction

  // Ring-side sampling at the rising edge
  always @(posedge ring_clk) begin : ring_sampler
    bit grace;
    bit quiet;
    ring_count++;
    ring_edge = ring_rst_n ? ring_edge + 1 : 0;
    ring_core_edge = rst_n ? ring_core_edge + 1 : 0;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1) begin
        ring_flush();
      end
    end else begin
      ring_reset_edges = 0;
    end

    // Frames driven by the master
    if (ring_in_valid && tx_word_header) begin
      record_header();
    end
    if (ring_in_valid && tx_word_data && tx_now.cancel_core) begin
      rst_request = 1'b0;
    end

    // Frames leaving the node
    grace = !ring_rst_n && ring_reset_edges < 3;
    quiet = (!ring_rst_n && ring_reset_edges >= 3) || (ring_rst_n && ring_edge <= 3);
    if (grace) begin
      out_have_header = 1'b0;
    end else if (quiet) begin
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high at ring edge %0d of the ring reset", ring_edge));
      end
      out_have_header = 1'b0;
    end else if (ring_out_valid) begin
      if (!out_have_header) begin
        out_header = ring_out_data;
        out_have_header = 1'b1;
      end else begin
        take_frame(out_header, ring_out_data);
        out_have_header = 1'b0;
      end
    end else if (out_have_header) begin
      fail($sformatf("ring frame %08h without its data word", out_header));
      out_have_header = 1'b0;
    end
  end

  // Ring access helpers

  task automatic ring_send(input bit write, input logic [9:0] addr, input logic [31:0] data, output int tag,
                           input int gate_kind = 0, input int gate_value = 0, input bit cancel_core = 1'b0);
    tx_frame_t frame;
    int waited;
    waited = 0;
    while (own_state[next_tag] == OWN_QUEUED || own_state[next_tag] == OWN_SENT) begin
      @(negedge ring_clk);
      waited++;
      if (waited > ANSWER_TIMEOUT) begin
        fail("no free ring tag");
        break;
      end
    end
    tag = next_tag;
    next_tag = (next_tag + 1) % OWN_TAGS;
    frame = '0;
    frame.header = {1'b0, write, 2'b00, 4'h0, 1'b0, 7'(tag), 6'h00, addr};
    frame.data = write ? data : bench_random();
    frame.own = 1'b1;
    frame.tag = 7'(tag);
    frame.gate_kind = 2'(gate_kind);
    frame.gate_value = 16'(gate_value);
    frame.cancel_core = cancel_core;
    own_header[tag] = frame.header;
    own_state[tag] = OWN_QUEUED;
    tx_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int tag);
    int waited;
    waited = 0;
    while (own_state[tag] == OWN_QUEUED || own_state[tag] == OWN_SENT) begin
      @(negedge ring_clk);
      waited++;
      if (waited > ANSWER_TIMEOUT) begin
        fail($sformatf("ring access to %03h got no answer in %0d ring cycles", own_header[tag][9:0], waited));
        own_state[tag] = OWN_LOST;
      end
    end
  endtask

  // Own accesses go one at a time, so only the busy test ever meets a busy answer
  task automatic take_ring();
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
  endtask

  task automatic give_ring();
    ring_lock = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] rdata, output bit answered);
    int tag;
    take_ring();
    ring_send(write, addr, data, tag);
    ring_wait(tag);
    give_ring();
    answered = own_state[tag] == OWN_ANSWERED;
    status = own_status[tag];
    rdata = own_rdata[tag];
  endtask

  // Queue an access for the first ring cycle after a reset, with no other frame in the way.
  // The caller holds the ring from before the reset until the answer.
  task automatic queue_first_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                                    input int gate_kind, output int tag);
    background_forward = 1'b0;
    wait_ring_idle();
    tx_hold = 1'b1;
    ring_send(write, addr, data, tag, gate_kind, 2);
  endtask

  task automatic finish_first_access(input int tag, input string what, input logic [31:0] expected);
    tx_hold = 1'b0;
    ring_wait(tag);
    background_forward = 1'b1;
    if (own_state[tag] != OWN_ANSWERED || own_status[tag] != STATUS_DONE) begin
      fail($sformatf("first access after the %s: %s", what, own_state[tag] == OWN_ANSWERED ?
                     status_name(own_status[tag]) : "no answer"));
    end else if (!own_header[tag][HDR_WRITE] && own_rdata[tag] != expected) begin
      fail($sformatf("first access after the %s reads %08h, expected %08h", what, own_rdata[tag], expected));
    end else begin
      note($sformatf("access in the first ring cycle after the %s done", what));
    end
  endtask

  task automatic write_register(input logic [9:0] addr, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] rdata;
    bit answered;
    ring_access(1'b1, addr, data, status, rdata, answered);
    if (!answered || status != STATUS_DONE) begin
      fail($sformatf("write of %08h to %03h not done", data, addr));
    end
  endtask

  task automatic read_register(input logic [9:0] addr, output logic [31:0] value);
    logic [1:0] status;
    bit answered;
    ring_access(1'b0, addr, 32'h0, status, value, answered);
    if (!answered || status != STATUS_DONE) begin
      fail($sformatf("read of %03h not done", addr));
      value = 32'hDEAD_DEAD;
    end
  endtask

  task automatic expect_register(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  // Waits

  task automatic wait_edge(input int target);
    while (!rst_n || core_edge < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycle(input longint cycle);
    wait_edge(int'(READY_EDGE + cycle));
  endtask

  task automatic wait_ring_idle();
    while (tx_queue.size() > 0 || tx_phase != 0) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic wait_reports();
    while (next_window < section_windows[current_section]) begin
      @(negedge clk);
    end
  endtask

  // Start the next expectation section after a core reset
  task automatic restart_reports();
    if (next_window < section_windows[current_section]) begin
      fail($sformatf("core reset came with %0d expected windows not reported", section_windows[current_section] -
                     next_window));
    end
    if (current_section + 1 >= section_count) begin
      fail("expect file has no section for the windows after the core reset");
    end else begin
      current_section++;
    end
    next_window = 0;
    attack_count = 0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      end_seen[w] = '0;
      end_edge_seen[w] = 0;
    end
  endtask

  // Ring stream of accesses beside the traffic

  task automatic scratch_setup();
    for (int i = 0; i < 4; i++) begin
      scratch_addr[i] = REG_REGION_DROPS + 10'(i);
      scratch_addr[4 + i] = slice_register(i, OFFSET_EMIT_DROPS);
      scratch_addr[8 + i] = slice_register(i, OFFSET_FORCED_CLEARS);
    end
    scratch_addr[12] = REG_KEY_OVERRUNS;
    scratch_addr[13] = REG_KEY_DROPS;
    for (int i = 0; i < SCRATCH; i++) begin
      scratch_value[i] = 32'h0;
      scratch_uncertain[i] = 1'b0;
    end
  endtask

  task automatic scratch_read(input int index, input string what);
    logic [31:0] value;
    logic [1:0] status;
    bit answered;
    ring_access(1'b0, scratch_addr[index], 32'h0, status, value, answered);
    if (!answered || status != STATUS_DONE) begin
      return;
    end
    if (value == scratch_value[index]) begin
      scratch_uncertain[index] = 1'b0;
    end else if (scratch_uncertain[index] && value == scratch_other[index]) begin
      scratch_value[index] = value;
      scratch_uncertain[index] = 1'b0;
    end else begin
      fail($sformatf("%s: register %03h reads %08h, last write left %08h", what, scratch_addr[index], value,
                     scratch_value[index]));
      scratch_value[index] = value;
      scratch_uncertain[index] = 1'b0;
    end
  endtask

  task automatic scratch_write(input int index, input logic [31:0] value);
    logic [31:0] rdata;
    logic [1:0] status;
    bit answered;
    ring_access(1'b1, scratch_addr[index], value, status, rdata, answered);
    if (answered && status == STATUS_DONE) begin
      scratch_value[index] = value;
      scratch_uncertain[index] = 1'b0;
    end else if (!answered) begin
      scratch_other[index] = value;
      scratch_uncertain[index] = 1'b1;
    end
  endtask

  always begin : ring_stream
    logic [31:0] pick;
    logic [31:0] value;
    logic [1:0] status;
    bit answered;
    wait (stream_enable);
    stream_busy = 1'b1;
    pick = bench_random();
    if (stream_kind == 0) begin
      ring_access(1'b0, REG_ID, 32'h0, status, value, answered);
      if (answered && status == STATUS_DONE && value != 32'h4848_4401) begin
        fail($sformatf("ID reads %08h", value));
      end
    end else if (pick[0]) begin
      scratch_write(int'(pick[15:8] % SCRATCH), {pick[31:16], 16'(stream_accesses)});
    end else begin
      scratch_read(int'(pick[15:8] % SCRATCH), "ring stream");
    end
    stream_accesses++;
    repeat (int'(pick[19:16])) @(negedge ring_clk);
    stream_busy = 1'b0;
    @(negedge ring_clk);
  end

  task automatic stop_stream();
    stream_enable = 1'b0;
    while (stream_busy) begin
      @(negedge ring_clk);
    end
  endtask

  // Settings from the case file

  task automatic apply_config(input int phase);
    logic [9:0] addr;
    logic [31:0] data;
    int applied;
    applied = 0;
    for (int i = 1; i <= config_count; i++) begin
      if (int'(config_words[i][63:56]) == phase) begin
        addr = config_words[i][41:32];
        data = config_words[i][31:0];
        write_register(addr, data);
        expect_register(addr, written_value(addr, data), "setting read-back");
        applied++;
      end
    end
    note($sformatf("settings group %0d: %0d registers written and read back by cycle %0d", phase, applied,
                   core_edge - READY_EDGE));
  endtask

  task automatic check_registers();
    for (int i = 0; i < check_count; i++) begin
      expect_register(check_addr[i], check_value[i], "register after the run");
    end
    note($sformatf("%0d registers match the model", check_count));
  endtask

  task automatic check_key_tally();
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      if (expected_keys_given[current_section][w] && expected_keys[current_section][w] != accepted_in_window[w]) begin
        fail($sformatf("window %0d: the bench offered %0d acceptable keys, the model took %0d", w,
                       accepted_in_window[w], expected_keys[current_section][w]));
      end
    end
  endtask

  // Read STATUS and WINDOWS in the middle of a window
  task automatic check_window_status(input int window);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[1:0] != {window[0], 1'b1}) begin
      fail($sformatf("STATUS reads %08h in window %0d", value, window));
    end
    expect_register(REG_WINDOWS, 32'(window), "windows ended");
  endtask

  task automatic watch_windows();
    for (int w = 1; w + 1 < start_count[current_section]; w++) begin
      if (window_start[current_section][w + 1] - window_start[current_section][w] < 20000) begin
        continue;
      end
      wait_cycle(window_start[current_section][w] + 12000);
      check_window_status(w);
      note($sformatf("window %0d running, %0d keys accepted so far", w, accepted_total));
      if (w >= section_windows[current_section] - 1) begin
        break;
      end
    end
  endtask

  // Core cycles that the case files can take, for the watchdog
  function automatic longint run_end_cycle();
    longint total;
    total = 0;
    for (int s = 0; s < section_count; s++) begin
      if (s + 1 < section_count && run_param_given[PARAM_RESET_CYCLE]) begin
        total += run_param[PARAM_RESET_CYCLE] + run_param[PARAM_RESET_LENGTH] + READY_EDGE;
      end else if (start_count[s] > section_windows[s]) begin
        total += window_start[s][section_windows[s]] + READY_EDGE + 40000;
      end
    end
    return total < 100000 ? 100000 : total;
  endfunction

  // Runs

  task automatic run_checked_windows(input string what);
    fork
      watch_windows();
    join_none
    wait_reports();
    note($sformatf("%s: every expected window reported", what));
    check_registers();
    check_key_tally();
  endtask

  task automatic run_workload();
    logic [31:0] keys;
    real cycles_per_key;
    bus_valid_percent = 50;
    background_forward = 1'b1;
    wait_cycle(100);
    apply_config(0);
    note("traffic: sustained keys from window 1");
    run_checked_windows("workload");
    read_register(REG_KEYS, keys);
    if (longint'(keys) != accepted_total) begin
      fail($sformatf("KEYS reads %0d, the bench offered %0d acceptable keys", keys, accepted_total));
    end
    if (keys > 1) begin
      cycles_per_key = real'(last_accepted - first_accepted) / real'(keys - 1);
      $display("FIGURE cycles_per_key %0.4f", cycles_per_key);
      if (cycles_per_key > 2.0) begin
        fail($sformatf("%0.4f cycles per key", cycles_per_key));
      end
    end else begin
      fail("no keys accepted");
    end
    if (report_cycles_measured > 0) begin
      $display("FIGURE report_cycles %0d", report_cycles_max);
    end else begin
      fail("no end word measured");
    end
  endtask

  // Hold rpt_ready low over one window's processing, then high while it drains
  task automatic hold_ready();
    wait_cycle(param(PARAM_HOLD_CYCLE));
    ready_mode = READY_LOW;
    note($sformatf("rpt_ready held low for %0d cycles", param(PARAM_HOLD_LOW)));
    repeat (int'(param(PARAM_HOLD_LOW))) @(negedge clk);
    ready_mode = READY_HIGH;
    repeat (int'(param(PARAM_HOLD_HIGH))) @(negedge clk);
    ready_mode = READY_RANDOM;
    note("random report stalls again");
  endtask

  task automatic run_stalls();
    background_forward = 1'b1;
    bus_valid_percent = 20;
    wait_cycle(100);
    apply_config(0);
    note("random report stalls from now on");
    ready_mode = READY_RANDOM;
    fork
      hold_ready();
    join_none
    run_checked_windows("stalls");
    ready_mode = READY_HIGH;
    note($sformatf("%0d report words taken through stalls", words_received));
  endtask

  // Sum the loss counters of every slice
  task automatic read_losses(output longint drops, output longint forced);
    logic [31:0] value;
    drops = 0;
    forced = 0;
    for (int s = 0; s < LEVELS; s++) begin
      read_register(slice_register(s, OFFSET_EMIT_DROPS), value);
      drops += longint'(value);
      read_register(slice_register(s, OFFSET_FORCED_CLEARS), value);
      forced += longint'(value);
    end
  endtask

  task automatic stall_reports();
    wait_cycle(param(PARAM_STALL_CYCLE));
    ready_mode = READY_LOW;
    note("rpt_ready held low");
    wait_cycle(param(PARAM_STALL_END));
    ready_mode = READY_HIGH;
    note("rpt_ready high again");
  endtask

  // Take the losses of window k as the drops between the probes of windows k and k + 1 plus the forced
  // clears between the probes of windows k + 1 and k + 2. Each probe follows the last key of its window
  // and ends before the warning of that window's end, and a window's candidates are dropped by keys of
  // the next window and force-cleared at the warning of the next window's end.
  task automatic check_losses(input longint probe_drops [MAX_WINDOWS + 2],
                              input longint probe_forced [MAX_WINDOWS + 2], input bit probe_valid [MAX_WINDOWS + 2],
                              input int last_window, input longint final_drops, input longint final_forced);
    longint drops;
    longint forced;
    longint lost;
    longint counted;
    longint expected;
    int field;
    int older;
    int first_open;
    string place;
    first_open = last_window + 1;
    for (int k = 0; k <= last_window; k++) begin
      if (!probe_valid[k] || !probe_valid[k + 1] || !probe_valid[k + 2]) begin
        first_open = k;
        break;
      end
      drops = probe_drops[k + 1] - probe_drops[k];
      forced = probe_forced[k + 2] - probe_forced[k + 1];
      lost = drops + forced;
      expected = lost > 1023 ? 1023 : lost;
      field = int'(end_seen[k][57:48]);

      // Count the older windows whose markers can still wait when this one joins them. With two or
      // fewer, this marker takes one of the first three places, which never share.
      older = 0;
      for (int j = 0; j < k; j++) begin
        if (end_edge_seen[j] > READY_EDGE + window_start[0][k + 1]) begin
          older++;
        end
      end
      place = older > 2 ? ", may share the last marker place" : "";
      note($sformatf("window %0d: %0d dropped and %0d force-cleared, end word counts %0d lost%s", k, drops, forced,
                     field, place));
      if (older <= 2 && longint'(field) != expected) begin
        fail($sformatf("window %0d end word counts %0d lost entries, the slices lost %0d", k, field, lost));
      end
      if (older > 2 && longint'(field) < expected) begin
        fail($sformatf("window %0d end word counts %0d lost entries, below the %0d of its own", k, field, lost));
      end
      if (older <= 2 && end_seen[k][61] != (drops > 0)) begin
        fail($sformatf("window %0d dropped %0d candidates, end word has the dropped flag %0d", k, drops,
                       end_seen[k][61]));
      end
      if (older > 2 && drops > 0 && !end_seen[k][61]) begin
        fail($sformatf("window %0d dropped %0d candidates without the dropped flag", k, drops));
      end
      if (forced > 0 && !(end_seen[k][60] && end_seen[k + 1][60])) begin
        fail($sformatf("window %0d lost %0d entries to a forced clear, but windows %0d and %0d are not both flagged",
                       k, forced, k, k + 1));
      end
    end

    // Windows without three probes are checked together against the final counts
    if (first_open <= last_window) begin
      counted = 0;
      for (int k = first_open; k <= last_window; k++) begin
        counted += longint'(end_seen[k][57:48]);
      end
      lost = final_drops - (probe_valid[first_open] ? probe_drops[first_open] : 0);
      lost += final_forced - (probe_valid[first_open + 1] ? probe_forced[first_open + 1] : 0);
      note($sformatf("windows %0d to %0d: %0d lost, end words count %0d", first_open, last_window, lost, counted));
      if (counted != lost) begin
        fail($sformatf("windows %0d to %0d count %0d lost entries, the slices lost %0d", first_open, last_window,
                       counted, lost));
      end
    end
  endtask

  task automatic run_long_stall();
    longint probe_drops [MAX_WINDOWS + 2];
    longint probe_forced [MAX_WINDOWS + 2];
    bit probe_valid [MAX_WINDOWS + 2];
    longint final_drops;
    longint final_forced;
    longint total;
    int first;
    int last;
    int last_window;
    int swept;
    logic [31:0] value;
    allow_loss = 1'b1;
    background_forward = 1'b1;
    for (int w = 0; w < MAX_WINDOWS + 2; w++) begin
      probe_valid[w] = 1'b0;
    end

    // Window 0 has no keys and so nothing to lose
    probe_drops[0] = 0;
    probe_forced[0] = 0;
    probe_valid[0] = 1'b1;
    wait_cycle(100);
    apply_config(0);
    fork
      stall_reports();
    join_none

    // Probe the loss counters in the quiet end of each window
    for (int p = 0; p < probe_count; p++) begin
      wait_cycle(probe_cycle[p]);
      read_losses(probe_drops[probe_window[p]], probe_forced[probe_window[p]]);
      probe_valid[probe_window[p]] = 1'b1;
      if (core_edge - READY_EDGE > window_start[0][probe_window[p] + 1] - WARN_LEAD - 64) begin
        fail($sformatf("probe of window %0d ended at cycle %0d, too close to the window's end", probe_window[p],
                       core_edge - READY_EDGE));
      end
      note($sformatf("probe of window %0d: %0d dropped, %0d force-cleared so far", probe_window[p],
                     probe_drops[probe_window[p]], probe_forced[probe_window[p]]));
    end
    wait_reports();
    last_window = section_windows[0] - 1;
    note("every expected window reported");

    // Loss flags only on one run of windows, long enough for more than four markers to wait
    first = -1;
    last = -1;
    for (int w = 0; w <= last_window; w++) begin
      if (end_seen[w][61] || end_seen[w][60]) begin
        if (first < 0) begin
          first = w;
        end else if (last != w - 1) begin
          fail($sformatf("window %0d lost candidates apart from windows %0d to %0d", w, first, last));
        end
        last = w;
      end
    end
    if (first < 0 || last - first + 1 < int'(param(PARAM_FLAGGED))) begin
      fail($sformatf("windows %0d to %0d carry loss flags, the stall should flag %0d in a row", first, last,
                     param(PARAM_FLAGGED)));
    end else begin
      note($sformatf("windows %0d to %0d carry loss flags", first, last));
    end

    // Every stale entry at or above threshold was sent, dropped or force-cleared
    swept = window_of(longint'(core_edge) - READY_EDGE) - 1;
    final_drops = 0;
    final_forced = 0;
    if (swept < last_window || !emitted_given[swept]) begin
      fail($sformatf("expect file has no candidate totals through window %0d", swept));
    end else begin
      for (int s = 0; s < LEVELS; s++) begin
        read_register(slice_register(s, OFFSET_SLICE_STATUS), value);
        if (value[2:1] != 2'b00) begin
          fail($sformatf("slice %0d still sweeping or holding a marker (STATUS %08h)", s, value));
        end
        total = 0;
        read_register(slice_register(s, OFFSET_EMITTED), value);
        total += longint'(value);
        read_register(slice_register(s, OFFSET_EMIT_DROPS), value);
        total += longint'(value);
        final_drops += longint'(value);
        read_register(slice_register(s, OFFSET_FORCED_CLEARS), value);
        total += longint'(value);
        final_forced += longint'(value);
        if (total != emitted_through[swept][s]) begin
          fail($sformatf("slice %0d sent, dropped and cleared %0d entries, the model has %0d candidates", s, total,
                         emitted_through[swept][s]));
        end
      end
      note($sformatf("candidate totals of every slice match the model through window %0d", swept));
    end
    check_losses(probe_drops, probe_forced, probe_valid, last_window, final_drops, final_forced);
  endtask

  task automatic run_plain(input string what);
    background_forward = 1'b1;
    bus_valid_percent = 10;
    wait_cycle(100);
    apply_config(0);
    run_checked_windows(what);
  endtask

  // Reset values as read in the middle of window 0, with the keys seen so far
  function automatic logic [31:0] reset_read_value(input register_info_t info);
    case (info.kind)
      KIND_STATUS: return 32'h1;
      default: return info.reset_value;
    endcase
  endfunction

  task automatic check_reset_values(input string what, input logic [31:0] keys, input logic [31:0] drops);
    register_info_t info;
    logic [31:0] expected;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      info = register_info(i);
      expected = reset_read_value(info);
      if (info.addr == REG_KEYS) begin
        expected = keys;
      end
      if (info.addr == REG_KEY_DROPS) begin
        expected = drops;
      end
      expect_register(info.addr, expected, what);
    end
    note($sformatf("%s: all %0d registers read back", what, REGISTER_COUNT));
  endtask

  task automatic run_core_reset();
    int tag;
    longint reset_cycle;
    longint reset_length;
    background_forward = 1'b1;
    bus_valid_percent = 40;
    reset_cycle = param(PARAM_RESET_CYCLE);
    reset_length = param(PARAM_RESET_LENGTH);
    wait_cycle(100);
    apply_config(0);
    wait_reports();
    note("windows before the reset reported");

    // Stall the report stream until the reset, so that it lands on waiting markers and dropped candidates
    wait_cycle(param(PARAM_STALL_CYCLE));
    ready_mode = READY_LOW;
    note("rpt_ready held low until the core reset");

    // Write every register away from its reset value
    wait_cycle(param(PARAM_TRAFFIC_END));
    apply_config(1);
    if (core_edge - READY_EDGE > reset_cycle) begin
      fail($sformatf("settings before the reset ran until cycle %0d", core_edge - READY_EDGE));
    end

    // Reset the core with keys, ring accesses and bus transfers running
    stream_kind = 0;
    stream_enable = 1'b1;
    wait_cycle(reset_cycle);
    rst_request = 1'b0;
    key_hold = 1'b1;
    inject_in_reset = 1'b1;
    @(negedge clk);
    restart_reports();
    note($sformatf("core reset asserted at cycle %0d for %0d cycles", reset_cycle, reset_length));
    repeat (int'(reset_length)) @(negedge clk);

    // Release with a key at every early edge and an access in the first ring cycle
    stop_stream();
    take_ring();
    queue_first_access(1'b0, slice_register(0, OFFSET_PREFIX_LEN), 32'h0, 1, tag);
    inject_in_reset = 1'b0;
    start_second_key_phase();
    key_hold = 1'b0;
    rst_request = 1'b1;
    ready_mode = READY_HIGH;
    @(negedge clk);
    note("core reset released");
    finish_first_access(tag, "core reset", 32'd8);
    ring_send(1'b0, REG_STATUS, 32'h0, tag);
    ring_wait(tag);
    give_ring();
    if (own_answer_core_edge[tag] < READY_EDGE - 2 && own_rdata[tag] != 32'h0) begin
      fail($sformatf("STATUS reads %08h before edge %0d", own_rdata[tag], READY_EDGE));
    end

    // Every register back at its reset value (design review R7)
    wait_cycle(100);
    check_reset_values("after the core reset", 32'd1, 32'd2);
    apply_config(2);
    run_checked_windows("after the core reset");
  endtask

  // Core reset close to the shortest length, with keys in every second cycle up to it and the sweep of
  // window 0 running, then every entry that a table still holds shown as an attack word by threshold 1.
  // Keys taken in test mode in window 1 must leave no entry either.
  task automatic run_reset_in_flight();
    longint reset_cycle;
    longint reset_length;
    background_forward = 1'b1;
    bus_valid_percent = 20;
    reset_cycle = param(PARAM_RESET_CYCLE);
    reset_length = param(PARAM_RESET_LENGTH);
    wait_cycle(100);
    apply_config(0);

    // Reset while keys, sweep reads and candidates are in flight
    wait_cycle(reset_cycle);
    rst_request = 1'b0;
    key_hold = 1'b1;
    inject_in_reset = 1'b1;
    @(negedge clk);
    restart_reports();
    note($sformatf("core reset asserted at cycle %0d for %0d cycles (%0.1f ns), keys and sweep in flight", reset_cycle,
                   reset_length, real'(reset_length) * period_ns));
    if (real'(reset_length) * period_ns < 30.0) begin
      fail("core reset shorter than three ring clock periods");
    end
    repeat (int'(reset_length) - 1) @(negedge clk);
    inject_in_reset = 1'b0;
    start_second_key_phase();
    key_hold = 1'b0;
    rst_request = 1'b1;
    @(negedge clk);
    note("core reset released");

    // No count of the old traffic left in a register
    wait_cycle(100);
    check_reset_values("after a core reset in mid-traffic", 32'd0, 32'd0);

    // Window 0 must end empty, and windows 1 and 2 must hold the keys after the reset alone
    apply_config(2);
    fork
      hold_test_mode();
    join_none
    run_checked_windows("after the core reset in mid-traffic");
    if (!test_mode_done) begin
      fail("test mode interval did not finish before the last window ended");
    end
  endtask

  // Take keys with scan_mode high in the middle of window 1, scan_en low and both clocks running.
  // Every table must come out as it was, so the windows are checked against a model without them.
  task automatic hold_test_mode();
    longint first;
    longint last;
    first = param(PARAM_TEST_MODE_START);
    last = param(PARAM_TEST_MODE_END);
    wait_cycle(first);
    scan_mode = 1'b1;
    test_mode_keys = 0;
    note($sformatf("scan_mode high at cycle %0d", first));
    wait_cycle(last);
    scan_mode = 1'b0;
    note($sformatf("scan_mode low at cycle %0d, %0d keys offered in test mode", last, test_mode_keys));
    if (longint'(test_mode_keys) != param(PARAM_TEST_MODE_KEYS)) begin
      fail($sformatf("%0d keys offered in test mode, the case file has %0d", test_mode_keys,
                     param(PARAM_TEST_MODE_KEYS)));
    end
    test_mode_done = 1'b1;
  endtask

  task automatic run_ring_reset();
    int tag;
    int index;
    logic [31:0] value;
    longint gap;
    background_forward = 1'b1;
    bus_valid_percent = 10;
    scratch_setup();
    gap = param(PARAM_GAP_CYCLE);
    wait_cycle(100);
    apply_config(0);
    fork
      watch_windows();
    join_none

    // Ring writes and reads beside the keys
    wait_cycle(window_start[0][1]);
    stream_kind = 1;
    stream_enable = 1'b1;
    note("ring stream of register writes and reads running");

    // Set KEYS in a gap of the traffic, then let no access cross until the ring reset
    wait_cycle(gap + 500);
    stop_stream();
    take_ring();
    ring_send(1'b1, REG_KEYS, 32'h4000_0000, tag);
    ring_wait(tag);
    if (own_state[tag] != OWN_ANSWERED || own_status[tag] != STATUS_DONE) begin
      fail("write of KEYS not done");
    end
    wait_cycle(gap + 6000);
    note("ring reset with only forwarded frames in flight");
    ring_rst_request = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_send(1'b0, REG_ID, 32'h0, tag);
    repeat (40) @(negedge ring_clk);
    if (own_state[tag] != OWN_LOST) begin
      fail("access sent during the ring reset was not lost");
    end
    queue_first_access(1'b0, scratch_addr[0], 32'h0, 2, tag);
    ring_rst_request = 1'b1;
    @(negedge ring_clk);
    finish_first_access(tag, "ring reset", scratch_value[0]);
    give_ring();
    stream_enable = 1'b1;

    // Ring reset while a write crosses
    wait_cycle(gap + 16000);
    stop_stream();
    take_ring();
    background_forward = 1'b0;
    wait_ring_idle();
    index = 3;
    value = 32'h5A5A_0000 | 32'(core_edge[15:0]);
    ring_send(1'b1, scratch_addr[index], value, tag);
    while (own_state[tag] == OWN_QUEUED) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_request = 1'b0;
    scratch_other[index] = value;
    scratch_uncertain[index] = 1'b1;
    note("ring reset while a write crosses");
    repeat (40) @(negedge ring_clk);
    value = 32'h0BAD_0000 | 32'(core_edge[15:0]);
    queue_first_access(1'b1, scratch_addr[index], value, 2, tag);
    ring_rst_request = 1'b1;
    @(negedge ring_clk);
    finish_first_access(tag, "second ring reset", 32'h0);
    give_ring();
    if (own_state[tag] == OWN_ANSWERED && own_status[tag] == STATUS_DONE) begin
      scratch_value[index] = value;
      scratch_uncertain[index] = 1'b0;
    end
    scratch_read(index, "after the ring reset");
    stream_enable = 1'b1;

    // Reports and counters
    wait_cycle(param(PARAM_TRAFFIC_END));
    stop_stream();
    wait_reports();
    note("every expected window reported");
    expect_register(REG_KEYS, 32'h4000_0000 + 32'(param(PARAM_KEYS_AFTER_GAP)), "KEYS after the ring resets");
    for (int i = 0; i < SCRATCH; i++) begin
      scratch_read(i, "after the ring stream");
    end
    check_registers();
    check_key_tally();
    note($sformatf("%0d stream accesses, %0d ring resets", stream_accesses, ring_reset_count));

    // A core reset cancels an access in flight, which still gets an error answer
    take_ring();
    background_forward = 1'b0;
    wait_ring_idle();
    ring_send(1'b0, slice_register(2, OFFSET_THRESHOLD), 32'h0, tag, 0, 0, 1'b1);
    ring_wait(tag);
    give_ring();
    if (own_state[tag] != OWN_ANSWERED || own_status[tag] != STATUS_ERROR) begin
      fail($sformatf("access cancelled by the core reset answered %s", own_state[tag] == OWN_ANSWERED ?
                     status_name(own_status[tag]) : "nothing"));
    end else begin
      note("access cancelled by the core reset answered error");
    end
    key_hold = 1'b1;
    restart_reports();
    repeat (400) @(negedge clk);
    take_ring();
    queue_first_access(1'b0, REG_ID, 32'h0, 1, tag);
    rst_request = 1'b1;
    @(negedge clk);
    finish_first_access(tag, "core reset", 32'h4848_4401);
    give_ring();
  endtask

  task automatic run_bus_and_registers();
    int tag;
    int tag_second;
    register_info_t info;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] status;
    bit answered;
    logic [9:0] addr;
    background_forward = 1'b1;

    // Reset values
    wait_cycle(100);
    check_reset_values("reset values", 32'd0, 32'd0);

    // Offsets that no table lists read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: addr = 10'h007 + 10'(bench_random() % 121);
        1: addr = (i < 4) ? 10'h087 : 10'h08C + 10'(bench_random() % 116);
        default: addr = slice_register(int'(bench_random() % 4), 7'h06 + 7'(bench_random() % 122));
      endcase
      write_register(addr, bench_random());
      expect_register(addr, 32'h0, "unlisted offset");
    end

    // Unmapped range answers error
    for (int i = 0; i < 6; i++) begin
      addr = 10'h100 + 10'(bench_random() % 256);
      if (i == 0) addr = 10'h100;
      if (i == 1) addr = 10'h1FF;
      ring_access(i[0], addr, bench_random(), status, value, answered);
      if (!answered || status != STATUS_ERROR) begin
        fail($sformatf("access to unmapped %03h not answered error", addr));
      end
    end
    note("unlisted offsets and the unmapped range checked");

    // Settings and counters written and read back, with clamps
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      info = register_info(i);
      case (info.kind)
        KIND_SETTING: begin
          for (int k = 0; k < 3; k++) begin
            data = bench_random() & 32'h00FF_FFFF;
            if (info.width_mask == 32'h3F) begin
              data = k == 0 ? 32'd33 + (data % 31) : (k == 1 ? 32'd32 : (data & 32'h1F));
            end else if (info.addr == REG_WINDOW_LEN) begin
              data = k == 0 ? (data & 32'h7FFF) : (k == 1 ? 32'd32768 : (data | 32'h0000_8000));
            end else if (k == 0) begin
              data = bench_random() | 32'hFF00_0000;
            end
            write_register(info.addr, data);
            expect_register(info.addr, written_value(info.addr, data), "write and read-back");
          end
          write_register(info.addr, info.reset_value);
        end
        KIND_COUNTER: begin
          data = bench_random();
          write_register(info.addr, data);
          expect_register(info.addr, data, "counter write and read-back");
          write_register(info.addr, 32'h0);
        end
        default: begin
          read_register(info.addr, value);
          write_register(info.addr, ~value);
          expect_register(info.addr, value, "write to a read-only register");
        end
      endcase
    end
    note("every setting and counter written and read back");

    // Counters count and stop at 0xFFFFFFFF
    write_register(REG_KEYS, 32'd100);
    inject_gaps = {4, 4, 4, 4, 4};
    repeat (40) @(negedge clk);
    expect_register(REG_KEYS, 32'd105, "KEYS after five keys");
    write_register(REG_KEYS, 32'hFFFF_FFFF);
    write_register(REG_KEY_OVERRUNS, 32'hFFFF_FFFE);
    inject_gaps = {4, 1, 4, 1, 4, 1};
    repeat (40) @(negedge clk);
    expect_register(REG_KEYS, 32'hFFFF_FFFF, "KEYS at its limit");
    expect_register(REG_KEY_OVERRUNS, 32'hFFFF_FFFF, "KEY_OVERRUNS at its limit");
    note("counters count and saturate");

    // Busy answer to a second access while the first is held
    busy_answers = 0;
    wait_ring_idle();
    background_forward = 1'b0;
    tx_random_gap = 1'b0;
    take_ring();
    for (int i = 0; i < 4; i++) begin
      wait_ring_idle();
      ring_send(1'b0, slice_register(3, OFFSET_THRESHOLD), 32'h0, tag);
      ring_send(1'b0, REG_ID, 32'h0, tag_second);
      ring_wait(tag);
      ring_wait(tag_second);
    end
    give_ring();
    tx_random_gap = 1'b1;
    background_forward = 1'b1;
    if (busy_answers == 0) begin
      fail("no access was answered busy");
    end else begin
      note($sformatf("%0d accesses answered busy", busy_answers));
    end

    // Pass-through bus at several loads, forwarded frames throughout
    for (int i = 0; i < 4; i++) begin
      bus_valid_percent = i == 0 ? 5 : (i == 1 ? 50 : (i == 2 ? 95 : 100));
      repeat (2500) @(negedge clk);
    end
    bus_valid_percent = 0;
    repeat (200) @(negedge clk);
    note($sformatf("%0d bus transfers and %0d forwarded frames checked", bus_transfers, forwarded_frames));
    if (bus_transfers < 1000 || forwarded_frames < 20) begin
      fail("too few bus transfers or forwarded frames");
    end
  endtask

  // Main sequence

  initial begin : main
    int first_tag;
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

    // Odd picoseconds keep ring edges off core edges
    ring_offset_ns = 1.001 + 0.002 * real'(seed % 1000);
    for (int t = 0; t < OWN_TAGS; t++) begin
      own_state[t] = OWN_FREE;
    end
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      accepted_in_window[w] = 0;
      end_seen[w] = '0;
      end_edge_seen[w] = 0;
    end
    bus_history_edge[0] = -10;
    bus_history_edge[1] = -10;
    note($sformatf("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    load_cases();
    if (errors > 0) begin
      finish_run();
    end
    watchdog_cycles = run_end_cycle() + 40000;
    if (test_name == "bus_and_registers") begin
      bus_valid_percent = 60;
    end

    // Both resets low at the start, ring released first
    clock_run = 1'b1;
    repeat (16) @(negedge clk);
    ring_rst_request = 1'b1;
    repeat (3) @(negedge ring_clk);
    take_ring();
    queue_first_access(1'b0, REG_ID, 32'h0, 1, first_tag);
    rst_request = 1'b1;
    @(negedge clk);
    note("resets released");
    finish_first_access(first_tag, "power-on reset", 32'h4848_4401);
    give_ring();

    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "reset_in_flight": run_reset_in_flight();
      "ring_reset": run_ring_reset();
      "stalls": run_stalls();
      "long_stall": run_long_stall();
      "stale_flood": run_plain("stale_flood");
      "negative_discount": run_plain("negative_discount");
      "last_key": run_plain("last_key");
      "overrun_regions": run_plain("overrun_regions");
      "bus_and_registers": run_bus_and_registers();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
