// Heavy-hitter detector top level

module hhd_top
  import hhd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   key_valid,
  input  logic [31:0]            key_data,
  input  logic [511:0]           bus_in_data,
  input  logic [63:0]            bus_in_side,
  output logic [511:0]           bus_out_data,
  output logic [63:0]            bus_out_side,
  output logic                   rpt_valid,
  output logic [RPT_BITS-1:0]    rpt_data,
  input  logic                   rpt_ready,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROLLUP_CHAIN_LSB = LEVELS * SLICE_CHAINS;

  // ---------------------------------------------------------------------------
  // Synchronize the resets

  logic core_rst_n;
  logic ring_side_rst_n;
  logic [LEVELS-1:0] slice_rst_n_q;
  (* keep *) logic rollup_rst_n_q;

  hhd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  hhd_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ring_side_rst_n)
  );

  // Register the core reset once more for each partition, placed beside it.
  // The register asserts with the core reset, so that a partition is in reset from the first
  // edge, and releases on an edge: the partitions leave reset one cycle after the top.
  // Each register is kept, since synthesis would otherwise join the five equal registers into
  // one that drives every partition across the die.
  for (genvar level = 0; level < LEVELS; level++) begin : g_slice_reset
    (* keep *) logic rst_n_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    assign slice_rst_n_q[level] = rst_n_q;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rollup_rst_n_q <= 1'b0;
    end else begin
      rollup_rst_n_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass the bus through, west stage then east stage

  logic [511:0] bus_west_data;
  logic [63:0]  bus_west_side;
  logic [63:0]  bus_east_side;

  hhd_top_bus_stage u_bus_west (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_data  (bus_in_data),
    .in_side  (bus_in_side),
    .out_data (bus_west_data),
    .out_side (bus_west_side)
  );

  hhd_top_bus_stage u_bus_east (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_data  (bus_west_data),
    .in_side  (bus_west_side),
    .out_data (bus_out_data),
    .out_side (bus_east_side)
  );

  assign bus_out_side = bus_east_side;

  // ---------------------------------------------------------------------------
  // Take keys and run the window timer

  logic        reg_write;
  logic [6:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        slice_key_valid;
  logic [31:0] slice_key_data;
  logic        slice_key_epoch;
  logic        slice_win_end;
  logic        slice_win_warn;

  hhd_top_key u_key (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_pin       (rst_n),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .reg_write       (reg_write),
    .reg_offset      (reg_offset),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .slice_key_valid (slice_key_valid),
    .slice_key_data  (slice_key_data),
    .slice_key_epoch (slice_key_epoch),
    .slice_win_end   (slice_win_end),
    .slice_win_warn  (slice_win_warn)
  );

  // ---------------------------------------------------------------------------
  // Serve the ring

  logic                     request_toggle;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [31:0]              request_data;
  logic                     answer_toggle;
  logic [31:0]              answer_data;
  logic                     cfg_valid;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [LEVELS:0]          cfg_ack;
  logic [(LEVELS+1)*32-1:0] cfg_rdata;

  hhd_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_rst_n_pin (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data)
  );

  hhd_top_regbus u_regbus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_side_rst_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data),
    .reg_write      (reg_write),
    .reg_offset     (reg_offset),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Place the level slices

  logic [LEVELS-1:0]           cand_valid;
  logic [LEVELS*CAND_BITS-1:0] cand_data;
  logic [LEVELS-1:0]           cand_credit;

  hhd_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id    (2'd0),
    .key_valid   (slice_key_valid),
    .key_data    (slice_key_data),
    .key_epoch   (slice_key_epoch),
    .win_end     (slice_win_end),
    .win_warn    (slice_win_warn),
    .cand_valid  (cand_valid[0]),
    .cand_data   (cand_data[0*CAND_BITS +: CAND_BITS]),
    .cand_credit (cand_credit[0]),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0*32 +: 32])
  );

  hhd_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id    (2'd1),
    .key_valid   (slice_key_valid),
    .key_data    (slice_key_data),
    .key_epoch   (slice_key_epoch),
    .win_end     (slice_win_end),
    .win_warn    (slice_win_warn),
    .cand_valid  (cand_valid[1]),
    .cand_data   (cand_data[1*CAND_BITS +: CAND_BITS]),
    .cand_credit (cand_credit[1]),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1*32 +: 32])
  );

  hhd_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id    (2'd2),
    .key_valid   (slice_key_valid),
    .key_data    (slice_key_data),
    .key_epoch   (slice_key_epoch),
    .win_end     (slice_win_end),
    .win_warn    (slice_win_warn),
    .cand_valid  (cand_valid[2]),
    .cand_data   (cand_data[2*CAND_BITS +: CAND_BITS]),
    .cand_credit (cand_credit[2]),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2*32 +: 32])
  );

  hhd_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_id    (2'd3),
    .key_valid   (slice_key_valid),
    .key_data    (slice_key_data),
    .key_epoch   (slice_key_epoch),
    .win_end     (slice_win_end),
    .win_warn    (slice_win_warn),
    .cand_valid  (cand_valid[3]),
    .cand_data   (cand_data[3*CAND_BITS +: CAND_BITS]),
    .cand_credit (cand_credit[3]),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3*32 +: 32])
  );

  // ---------------------------------------------------------------------------
  // Place the roll-up and the report stage

  logic                rollup_rpt_valid;
  logic [RPT_BITS-1:0] rollup_rpt_data;
  logic                rollup_rpt_credit;

  // Candidates and credits pass straight between the partitions, which
  // register them at their own ports
  hhd_rollup u_rollup (
    .clk         (clk),
    .rst_n       (rollup_rst_n_q),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[ROLLUP_CHAIN_LSB +: ROLLUP_CHAINS]),
    .scan_out    (scan_out[ROLLUP_CHAIN_LSB +: ROLLUP_CHAINS]),
    .win_end     (slice_win_end),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_credit (cand_credit),
    .rpt_valid   (rollup_rpt_valid),
    .rpt_data    (rollup_rpt_data),
    .rpt_credit  (rollup_rpt_credit),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[LEVELS]),
    .cfg_rdata   (cfg_rdata[LEVELS*32 +: 32])
  );

  hhd_top_report u_report (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rst_n_pin (rst_n),
    .in_valid  (rollup_rpt_valid),
    .in_data   (rollup_rpt_data),
    .in_credit (rollup_rpt_credit),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  // ---------------------------------------------------------------------------
  // Tie the top's own chains until they are stitched

  assign scan_out[SCAN_CHAINS-1:ROLLUP_CHAIN_LSB+ROLLUP_CHAINS] = '0;

endmodule
