// Four-state reset check of the top

`timescale 1ns/1ps

module hhd_top_fourstate_tb;
  import hhd_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.42ns;
  localparam realtime RING_HALF_PERIOD = 5ns;

  // Both resets are held for five ring periods, well over the 30 ns minimum, and released
  // between clock edges. The idle run then covers the core reset and clear (READY_EDGE, and the
  // roll-up's clear a cycle later) with some idle time after it.
  localparam int RESET_RING_CYCLES = 5;
  localparam int IDLE_CYCLES = READY_EDGE + 100;
  localparam int EDGES_BEFORE_CHECK = 3;
  localparam int RING_ANSWER_CYCLES = 50;
  localparam int REPORT_CYCLES = 32'(WINDOW_RESET) + 20000;
  localparam int ERROR_PRINTS = 20;

  // Read of ID at this node: request, read, hop count 0, tag 0x5a, address 0
  localparam logic [31:0] ID_READ_HEADER = 32'h005a_0000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [511:0] bus_in_data = '0;
  logic [63:0] bus_in_side = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [511:0] bus_out_data;
  logic [63:0] bus_out_side;
  logic rpt_valid;
  logic [RPT_BITS-1:0] rpt_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Keys stay off, so the only report is the end word of window 0
  hhd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (1'b0),
    .key_data       (32'h0),
    .bus_in_data    (bus_in_data),
    .bus_in_side    (bus_in_side),
    .bus_out_data   (bus_out_data),
    .bus_out_side   (bus_out_side),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  int core_edges = 0;
  int ring_edges = 0;
  int errors = 0;
  int rpt_words = 0;
  int bus_words = 0;
  int ring_words = 0;
  logic [RPT_BITS-1:0] end_word;
  logic [31:0] ring_answer;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // Report a failed rule, the first few of them in full
  function automatic void report_error(input string message);
    if (errors < ERROR_PRINTS) begin
      $display("fourstate: ERROR at %0t: %s", $realtime, message);
    end
    errors++;
  endfunction

  // Check the core outputs in the middle of each core cycle
  always @(negedge clk) begin
    if (core_edges >= EDGES_BEFORE_CHECK) begin
      if ($isunknown(rpt_valid)) begin
        report_error($sformatf("rpt_valid is %b", rpt_valid));
      end else if (rpt_valid && $isunknown(rpt_data)) begin
        report_error($sformatf("rpt_data is %h while rpt_valid is 1", rpt_data));
      end else if (rpt_valid) begin
        end_word = rpt_data;
        rpt_words++;
      end
      if ($isunknown(bus_out_side[0])) begin
        report_error($sformatf("bus_out_side[0] is %b", bus_out_side[0]));
      end else if (bus_out_side[0] && ($isunknown(bus_out_data) || $isunknown(bus_out_side))) begin
        report_error("bus_out_data or bus_out_side is unknown while bus_out_side[0] is 1");
      end else if (bus_out_side[0]) begin
        bus_words++;
      end
      if (!rst_n && (rpt_valid !== 1'b0 || bus_out_side[0] !== 1'b0)) begin
        report_error($sformatf("rpt_valid %b and bus_out_side[0] %b in reset", rpt_valid, bus_out_side[0]));
      end
    end
  end

  // Check the ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (ring_edges >= EDGES_BEFORE_CHECK) begin
      if ($isunknown(ring_out_valid)) begin
        report_error($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        report_error($sformatf("ring_out_data is %h while ring_out_valid is 1", ring_out_data));
      end else if (ring_out_valid) begin
        ring_answer = ring_out_data;
        ring_words++;
      end
      if (!ring_rst_n && ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Assert both resets before the first clock edge, so that the synchronizers see a falling edge
    #(0.1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("fourstate: hhd_top from an unknown state, resets asserted at %0t", $realtime);

    // Release both resets away from the clock edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(2.1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("fourstate: resets released at %0t after %0d core edges, %0d errors so far",
             $realtime, core_edges, errors);

    // Idle through the reset and clear period
    for (int cycle = 100; cycle <= IDLE_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("fourstate: %0d core cycles after release, %0d errors", cycle, errors);
    end

    // Pass one bus transfer
    @(negedge clk);
    bus_in_data = {16{32'h0f0f_a5a5}};
    bus_in_side = 64'h1234_5678_9abc_def1;
    @(negedge clk);
    bus_in_side = '0;
    repeat (4) @(posedge clk);
    $display("fourstate: bus transfer passed, %0d errors", errors);

    // Read ID over the ring and wait for the answer
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ID_READ_HEADER;
    @(negedge ring_clk);
    ring_in_data = 32'h0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < RING_ANSWER_CYCLES && ring_words == 0; cycle++) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
    $display("fourstate: ring read answered in %0d words, last %h, %0d errors", ring_words, ring_answer, errors);

    // Wait for the end word of window 0
    for (int cycle = 0; cycle < REPORT_CYCLES && rpt_words == 0; cycle++) begin
      @(posedge clk);
      if (cycle % 10000 == 9999) begin
        $display("fourstate: %0d core cycles into window 0, %0d errors", cycle + 1, errors);
      end
    end
    repeat (4) @(negedge clk);
    $display("fourstate: %0d report words, last %h, %0d errors", rpt_words, end_word, errors);

    // Every data rule must have met a valid word
    if (bus_words == 0 || ring_words == 0 || rpt_words == 0) begin
      report_error($sformatf("valid words seen: bus %0d, ring %0d, report %0d; every one must be 1 or more",
                             bus_words, ring_words, rpt_words));
    end
    $display("fourstate: checked %0d core and %0d ring cycles", core_edges - EDGES_BEFORE_CHECK,
             ring_edges - EDGES_BEFORE_CHECK);
    if (errors == 0) begin
      $display("FOURSTATE PASS: hhd_top, no control output unknown after reset");
    end else begin
      $display("FOURSTATE FAIL: hhd_top, %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
