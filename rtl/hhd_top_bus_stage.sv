// Pass-through bus stage

module hhd_top_bus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  output logic [511:0] out_data,
  output logic [63:0]  out_side
);

  // Data and sideband above the valid bit, in three lanes of one gate each
  localparam int WORD_BITS = 575;
  localparam int LANES = 3;
  localparam int LANE_BITS = 192;

  logic                 transfer;
  logic                 gate_enable;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] word_q;
  logic                 valid_q;

  assign transfer = in_side[0];
  assign word = {in_side[63:1], in_data};

  // Open the gates for a transfer, and during reset so that the lanes clear
  assign gate_enable = transfer | ~rst_n;

  // Register each lane behind its gate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_BITS;
    localparam int HIGH = (lane == LANES - 1) ? WORD_BITS - 1 : LOW + LANE_BITS - 1;

    logic              lane_clk;
    logic [HIGH-LOW:0] lane_q;

    hhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else begin
        lane_q <= word[HIGH:LOW];
      end
    end

    assign word_q[HIGH:LOW] = lane_q;
  end

  // Register the transfer valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= transfer;
    end
  end

  assign out_data = word_q[511:0];
  assign out_side = {word_q[WORD_BITS-1:512], valid_q};

endmodule
