// Four-state reset check of the level slice

`timescale 1ns/1ps

module hhd_slice_fourstate_tb;
  import hhd_pkg::*;

  localparam realtime HALF_PERIOD = 0.42ns;

  // The slice takes its reset as a synchronous input, registered at the port. The idle run covers
  // the clear of all sets with idle time after it.
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 320;
  localparam int EDGES_BEFORE_CHECK = 3;
  localparam int ANSWER_CYCLES = 50;
  localparam int MARKER_CYCLES = 1000;
  localparam int ERROR_PRINTS = 20;
  localparam logic [1:0] SLICE_ID = 2'd1;

  logic clk = 1'b0;
  logic rst_n;
  logic win_end = 1'b0;
  logic win_warn = 1'b0;
  logic cfg_valid = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic cand_valid;
  logic [CAND_BITS-1:0] cand_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Every input but the reset is held at a known idle value
  hhd_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .slice_id    (SLICE_ID),
    .key_valid   (1'b0),
    .key_data    (32'h0),
    .key_epoch   (1'b0),
    .win_end     (win_end),
    .win_warn    (win_warn),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_credit (1'b0),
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
  int cand_words = 0;
  int cfg_answers = 0;
  logic [CAND_BITS-1:0] last_word;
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
      if ($isunknown(cand_valid)) begin
        report_error($sformatf("cand_valid is %b", cand_valid));
      end else if (cand_valid && $isunknown(cand_data)) begin
        report_error($sformatf("cand_data is %h while cand_valid is 1", cand_data));
      end else if (cand_valid) begin
        last_word = cand_data;
        cand_words++;
      end
      if ($isunknown(cfg_ack)) begin
        report_error($sformatf("cfg_ack is %b", cfg_ack));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        report_error($sformatf("cfg_rdata is %h while cfg_ack is 1", cfg_rdata));
      end else if (cfg_ack) begin
        last_answer = cfg_rdata;
        cfg_answers++;
      end
      if (reset_edges >= EDGES_BEFORE_CHECK && (cand_valid !== 1'b0 || cfg_ack !== 1'b0)) begin
        report_error($sformatf("cand_valid %b and cfg_ack %b in reset", cand_valid, cfg_ack));
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(0.1ns);
    rst_n = 1'b0;
    $display("fourstate: hhd_slice from an unknown state, reset asserted at %0t", $realtime);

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

    // Read PREFIX_LEN and wait for the answer
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = {1'b1, SLICE_ID, 7'h00};
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && cfg_answers == 0; cycle++) begin
      @(posedge clk);
    end
    $display("fourstate: register read answered %h, %0d errors", last_answer, errors);

    // End window 0, so that the sweep sends its marker
    @(negedge clk);
    win_warn = 1'b1;
    @(negedge clk);
    win_warn = 1'b0;
    repeat (WARN_LEAD - 1) @(negedge clk);
    win_end = 1'b1;
    @(negedge clk);
    win_end = 1'b0;
    for (int cycle = 0; cycle < MARKER_CYCLES && cand_words == 0; cycle++) begin
      @(posedge clk);
    end
    repeat (4) @(negedge clk);
    $display("fourstate: %0d candidate words, last %h, %0d errors", cand_words, last_word, errors);

    // Every data rule must have met a valid word
    if (cand_words == 0 || cfg_answers == 0) begin
      report_error($sformatf("valid words seen: candidates %0d, answers %0d; every one must be 1 or more",
                             cand_words, cfg_answers));
    end
    $display("fourstate: checked %0d cycles", edges - EDGES_BEFORE_CHECK);
    if (errors == 0) begin
      $display("FOURSTATE PASS: hhd_slice, no control output unknown after reset");
    end else begin
      $display("FOURSTATE FAIL: hhd_slice, %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
