// Roll-up registers and setting copies

module hhd_rollup_regs
  import hhd_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  input  logic                     clear_done,
  input  logic                     processing,
  input  logic [LEVELS-1:0]        markers_in,
  input  logic [LEVELS-1:0]        region_drop,
  input  logic                     attack_sent,
  input  logic                     end_sent,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,
  output logic [2:0]               alpha_shift,
  output logic [2:0]               growth_shift,
  output logic [COUNT_BITS-1:0]    attack_margin,
  output logic [COUNT_BITS-1:0]    new_limit,
  output logic [5:0]               prefix_len [LEVELS],
  output logic [COUNT_BITS-1:0]    threshold [LEVELS]
);

  // Offsets
  localparam logic [6:0] StatusOffset = 7'h00;
  localparam logic [6:0] AlphaShiftOffset = 7'h01;
  localparam logic [6:0] GrowthShiftOffset = 7'h02;
  localparam logic [6:0] AttackMarginOffset = 7'h03;
  localparam logic [6:0] NewLimitOffset = 7'h04;
  localparam logic [6:0] WindowsDoneOffset = 7'h05;
  localparam logic [6:0] AttacksOffset = 7'h06;
  localparam logic [6:0] RegionDropsOffset = 7'h08;
  localparam logic [6:0] PrefixLenOffset = 7'h00;
  localparam logic [6:0] ThresholdOffset = 7'h01;

  // Reset values
  localparam logic [2:0] AlphaShiftReset = 3'd3;
  localparam logic [2:0] GrowthShiftReset = 3'd1;
  localparam logic [COUNT_BITS-1:0] AttackMarginReset = 24'd1024;
  localparam logic [COUNT_BITS-1:0] NewLimitReset = COUNT_MAX;
  localparam logic [5:0] PrefixLenMax = 6'd32;

  // Decode
  logic       own;
  logic       snoop;
  logic [6:0] offset;
  logic [1:0] slice;
  logic       own_write;
  logic       snoop_write;
  logic       setting_write;

  assign offset = cfg_addr[6:0];
  assign slice = cfg_addr[8:7];
  assign own = cfg_addr[9:7] == RANGE_ROLLUP;
  assign snoop = cfg_addr[9];
  assign own_write = cfg_valid & cfg_write & own;
  assign snoop_write = cfg_valid & cfg_write & snoop;
  assign setting_write = (own_write & (offset >= AlphaShiftOffset) & (offset <= NewLimitOffset))
                       | (snoop_write & ((offset == PrefixLenOffset) | (offset == ThresholdOffset)));

  // Settings, clocked only on a write to one of them or in reset
  logic setting_clk;

  hhd_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!reset_n) begin
      alpha_shift <= AlphaShiftReset;
      growth_shift <= GrowthShiftReset;
      attack_margin <= AttackMarginReset;
      new_limit <= NewLimitReset;
      for (int l = 0; l < LEVELS; l++) begin
        prefix_len[l] <= 6'(8 * (l + 1));
        threshold[l] <= THRESHOLD_RESET;
      end
    end else begin
      if (own_write & (offset == AlphaShiftOffset)) begin
        alpha_shift <= cfg_wdata[2:0];
      end
      if (own_write & (offset == GrowthShiftOffset)) begin
        growth_shift <= cfg_wdata[2:0];
      end
      if (own_write & (offset == AttackMarginOffset)) begin
        attack_margin <= cfg_wdata[COUNT_BITS-1:0];
      end
      if (own_write & (offset == NewLimitOffset)) begin
        new_limit <= cfg_wdata[COUNT_BITS-1:0];
      end
      for (int l = 0; l < LEVELS; l++) begin
        if (snoop_write & (slice == 2'(l)) & (offset == PrefixLenOffset)) begin
          if (cfg_wdata > 32'(PrefixLenMax)) begin
            prefix_len[l] <= PrefixLenMax;
          end else begin
            prefix_len[l] <= cfg_wdata[5:0];
          end
        end
        if (snoop_write & (slice == 2'(l)) & (offset == ThresholdOffset)) begin
          threshold[l] <= cfg_wdata[COUNT_BITS-1:0];
        end
      end
    end
  end

  // Counters stop at the top and take written values
  logic [31:0] windows_done;
  logic [31:0] attacks;
  logic [31:0] region_drops [LEVELS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      windows_done <= '0;
    end else if (end_sent & (windows_done != '1)) begin
      windows_done <= windows_done + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      attacks <= '0;
    end else if (own_write & (offset == AttacksOffset)) begin
      attacks <= cfg_wdata;
    end else if (attack_sent & (attacks != '1)) begin
      attacks <= attacks + 1'b1;
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : gen_drops
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        region_drops[l] <= '0;
      end else if (own_write & (offset == RegionDropsOffset + 7'(l))) begin
        region_drops[l] <= cfg_wdata;
      end else if (region_drop[l] & (region_drops[l] != '1)) begin
        region_drops[l] <= region_drops[l] + 1'b1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      StatusOffset: read_value = {24'b0, markers_in, 2'b0, processing, clear_done};
      AlphaShiftOffset: read_value = {29'b0, alpha_shift};
      GrowthShiftOffset: read_value = {29'b0, growth_shift};
      AttackMarginOffset: read_value = {8'b0, attack_margin};
      NewLimitOffset: read_value = {8'b0, new_limit};
      WindowsDoneOffset: read_value = windows_done;
      AttacksOffset: read_value = attacks;
      RegionDropsOffset: read_value = region_drops[0];
      RegionDropsOffset + 7'd1: read_value = region_drops[1];
      RegionDropsOffset + 7'd2: read_value = region_drops[2];
      RegionDropsOffset + 7'd3: read_value = region_drops[3];
      default: read_value = '0;
    endcase
  end

  // Answer own accesses only
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_valid & own;
      if (cfg_valid & own & ~cfg_write) begin
        cfg_rdata <= read_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
