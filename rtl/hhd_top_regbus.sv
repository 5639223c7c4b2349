// Register bus master

module hhd_top_regbus
  import hhd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          request_toggle,
  input  logic                          request_write,
  input  logic [CFG_ADDR_BITS-1:0]      request_addr,
  input  logic [31:0]                   request_data,
  output logic                          answer_toggle,
  output logic [31:0]                   answer_data,
  output logic                          reg_write,
  output logic [6:0]                    reg_offset,
  output logic [31:0]                   reg_wdata,
  input  logic [31:0]                   reg_rdata,
  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [LEVELS:0]               cfg_ack,
  input  logic [(LEVELS+1)*32-1:0]      cfg_rdata
);

  // Four slices and the roll-up
  localparam int PARTITIONS = LEVELS + 1;

  // ---------------------------------------------------------------------------
  // Take requests from the ring

  logic ring_running;
  logic request_toggle_sync;
  logic crossing_rst_n;
  logic request_toggle_q;
  logic request_seen_q;
  logic answer_toggle_q;
  logic live_q;
  logic busy_q;
  logic start;
  logic finish;

  hhd_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  hhd_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  // Hold this half of the crossing in reset while either domain is, so that
  // both toggles restart at 0
  assign crossing_rst_n = rst_n & ring_running;

  // Act on the request toggle one register after its synchronizer. A ring
  // reset then always shows up before the toggle that it clears.
  assign start = crossing_rst_n & (request_toggle_q != request_seen_q) & ~busy_q;

  // Answer only an access that no crossing reset interrupted. The ring side
  // has forgotten such an access, and a late toggle would put the halves out
  // of step.
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_toggle_q <= 1'b0;
      request_seen_q <= 1'b0;
      answer_toggle_q <= 1'b0;
      live_q <= 1'b0;
    end else begin
      request_toggle_q <= request_toggle_sync;
      if (start) begin
        request_seen_q <= request_toggle_q;
        live_q <= 1'b1;
      end else if (finish) begin
        live_q <= 1'b0;
      end
      if (finish && live_q) begin
        answer_toggle_q <= ~answer_toggle_q;
      end
    end
  end

  assign answer_toggle = answer_toggle_q;

  // ---------------------------------------------------------------------------
  // Run the access

  logic                     local_access;
  logic                     local_q;
  logic                     started_q;
  logic                     cfg_valid_q;
  logic                     cfg_write_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [31:0]              cfg_wdata_q;
  logic                     cfg_ack_q;
  logic [31:0]              partition_rdata;
  logic [31:0]              answer_data_q;

  assign local_access = request_addr[CFG_ADDR_BITS-1:7] == RANGE_TOP;

  // An access ends one cycle after it starts in the top, or when the
  // addressed partition answers
  assign finish = busy_q & (local_q | cfg_ack_q);

  // Send the partition access one cycle after the start, from registers of
  // this domain only, so that the crossing stays qualified by start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      local_q <= 1'b0;
      started_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        local_q <= local_access;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      started_q <= start;
      cfg_valid_q <= started_q & ~local_q;
      cfg_ack_q <= |cfg_ack;
    end
  end

  // Take the request from the ring side, which holds it until the answer.
  // These registers drive all five partitions, and the answers below are
  // merged before their register, because a set for each partition would not
  // fit in the top's scan chains.
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write_q <= request_write;
      cfg_addr_q <= request_addr;
      cfg_wdata_q <= request_data;
    end
  end

  // Merge the partition answers, of which only the addressed one is valid
  always_comb begin
    partition_rdata = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (cfg_ack[partition]) begin
        partition_rdata = partition_rdata | cfg_rdata[partition*32 +: 32];
      end
    end
  end

  // Hold the answer for the ring side until the next access
  always_ff @(posedge clk) begin
    if (busy_q && local_q) begin
      answer_data_q <= cfg_write_q ? '0 : reg_rdata;
    end else if (|cfg_ack) begin
      answer_data_q <= partition_rdata;
    end
  end

  assign answer_data = answer_data_q;

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  assign reg_write = busy_q & local_q & cfg_write_q;
  assign reg_offset = cfg_addr_q[6:0];
  assign reg_wdata = cfg_wdata_q;

endmodule
