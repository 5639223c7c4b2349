// Four-state reset check of the roll-up

`timescale 1ns/1ps

module hhd_rollup_fourstate_tb;
  import hhd_pkg::*;

  localparam realtime HALF_PERIOD = 0.42ns;

  // The roll-up takes its reset as a synchronous input, registered at the port. The idle run
  // covers the clear of all 256 rows with idle time after it.
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = ROLLUP_CLEAR_CYCLES + 144;
  localparam int EDGES_BEFORE_CHECK = 3;
  localparam int ANSWER_CYCLES = 50;
  localparam int REPORT_CYCLES = 2000;
  localparam int ERROR_PRINTS = 20;

  logic clk = 1'b0;
  logic rst_n;
  logic [LEVELS-1:0] cand_valid = '0;
  logic [LEVELS*CAND_BITS-1:0] cand_data = '0;
  logic cfg_valid = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [LEVELS-1:0] cand_credit;
  logic rpt_valid;
  logic [RPT_BITS-1:0] rpt_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Every input but the reset is held at a known idle value
  hhd_rollup dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .win_end     (1'b0),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_credit (cand_credit),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_credit  (1'b0),
    .cfg_valid   (cfg_valid),
    .cfg_write   (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (32'h0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int edges = 0;
  int errors = 0;
  int reset_edges = 0;
  int rpt_words = 0;
  int credits = 0;
  int cfg_answers = 0;
  logic [RPT_BITS-1:0] last_word;
  logic [31:0] last_answer;

  always @(posedge clk) begin
    edges <= edges + 1;
    reset_edges <= rst_n === 1'b0 ? reset_edges + 1 : 0;
  end

  // Report a failed rule, the first few of them in full
  function automatic void report_error(input string message);
    if (errors < ERROR_PRINTS) begin
      $display("fourstate: ERROR at %0t: %s", $realtime, message);
    end
    errors++;
  endfunction

  // Check the outputs in the middle of each cycle
  always @(negedge clk) begin
    if (edges >= EDGES_BEFORE_CHECK) begin
      if ($isunknown(rpt_valid)) begin
        report_error($sformatf("rpt_valid is %b", rpt_valid));
      end else if (rpt_valid && $isunknown(rpt_data)) begin
        report_error($sformatf("rpt_data is %h while rpt_valid is 1", rpt_data));
      end else if (rpt_valid) begin
        last_word = rpt_data;
        rpt_words++;
      end
      if ($isunknown(cand_credit)) begin
        report_error($sformatf("cand_credit is %b", cand_credit));
      end else begin
        credits += $countones(cand_credit);
      end
      if ($isunknown(cfg_ack)) begin
        report_error($sformatf("cfg_ack is %b", cfg_ack));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        report_error($sformatf("cfg_rdata is %h while cfg_ack is 1", cfg_rdata));
      end else if (cfg_ack) begin
        last_answer = cfg_rdata;
        cfg_answers++;
      end
      if (reset_edges >= EDGES_BEFORE_CHECK && (rpt_valid !== 1'b0 || cand_credit !== '0 || cfg_ack !== 1'b0)) begin
        report_error($sformatf("rpt_valid %b, cand_credit %b and cfg_ack %b in reset", rpt_valid, cand_credit, cfg_ack));
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(0.1ns);
    rst_n = 1'b0;
    $display("fourstate: hhd_rollup from an unknown state, reset asserted at %0t", $realtime);

    // Release the reset between clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.1ns);
    rst_n = 1'b1;
    $display("fourstate: reset released at %0t, %0d errors so far", $realtime, errors);

    // Run through the clear, then idle
    for (int cycle = 100; cycle <= RUN_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("fourstate: %0d cycles after release, %0d errors", cycle, errors);
    end
    repeat (RUN_CYCLES % 100) @(posedge clk);

    // Read ALPHA_SHIFT and wait for the answer
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = 10'h081;
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && cfg_answers == 0; cycle++) begin
      @(posedge clk);
    end
    $display("fourstate: register read answered %h, %0d errors", last_answer, errors);

    // Send the marker of window 0 from every slice, then wait for the end word
    @(negedge clk);
    cand_valid = '1;
    for (int level = 0; level < LEVELS; level++) begin
      cand_data[level*CAND_BITS + CAND_MARKER_BIT] = 1'b1;
    end
    @(negedge clk);
    cand_valid = '0;
    cand_data = '0;
    for (int cycle = 0; cycle < REPORT_CYCLES && rpt_words == 0; cycle++) begin
      @(posedge clk);
    end
    repeat (4) @(negedge clk);
    $display("fourstate: %0d report words, last %h, %0d credits back, %0d errors", rpt_words, last_word,
             credits, errors);

    // Every data rule must have met a valid word
    if (rpt_words == 0 || cfg_answers == 0) begin
      report_error($sformatf("valid words seen: reports %0d, answers %0d; every one must be 1 or more",
                             rpt_words, cfg_answers));
    end
    $display("fourstate: checked %0d cycles", edges - EDGES_BEFORE_CHECK);
    if (errors == 0) begin
      $display("FOURSTATE PASS: hhd_rollup, no control output unknown after reset");
    end else begin
      $display("FOURSTATE FAIL: hhd_rollup, %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
