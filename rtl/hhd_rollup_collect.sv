// Candidate collection into the candidate regions

module hhd_rollup_collect
  import hhd_pkg::*;
#(
  localparam int EntryBits = 32 + COUNT_BITS + 8 + 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 enable,
  input  logic                 end_sent,
  input  logic [LEVELS-1:0]    empty,
  input  logic [EntryBits-1:0] head [LEVELS],
  output logic [LEVELS-1:0]    pop,
  output logic                 write_valid [2],
  output logic [7:0]           write_address [2],
  output logic [63:0]          write_data [2],
  output logic [LEVELS-1:0]    region_drop,
  output logic [LEVELS-1:0]    markers_in,
  output logic                 dropped,
  output logic                 forced,
  output logic                 overflow,
  output logic [9:0]           lost,
  output logic [7:0]           level_count [LEVELS]
);

  // Marker flags sit in the low prefix bits of the entry
  localparam int DroppedBit = 1 + 8 + COUNT_BITS + (MARKER_DROPPED_BIT - CAND_PREFIX_LSB);
  localparam int ForcedBit = 1 + 8 + COUNT_BITS + (MARKER_FORCED_BIT - CAND_PREFIX_LSB);
  localparam int LostLsb = 1 + 8;

  logic [LEVELS-1:0] ready;
  logic [LEVELS-1:0] is_marker;
  logic [LEVELS-1:0] full;

  for (genvar s = 0; s < LEVELS; s++) begin : gen_slice
    assign ready[s] = enable & ~empty[s] & ~markers_in[s];
    assign is_marker[s] = head[s][0];
    assign full[s] = level_count[s] == 8'(REGION_SIZE);
    assign region_drop[s] = pop[s] & ~is_marker[s] & full[s];
  end

  // Each candidate macro takes its two slices in turn
  logic second_last [2];

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    localparam int First = 2 * m;
    localparam int Second = 2 * m + 1;

    logic take_first;
    logic take_second;

    assign take_first = ready[First] & (~ready[Second] | second_last[m]);
    assign take_second = ready[Second] & ~take_first;
    assign pop[First] = take_first;
    assign pop[Second] = take_second;

    always_comb begin
      if (take_first) begin
        write_valid[m] = ~is_marker[First] & ~full[First];
        write_address[m] = {1'b0, level_count[First][SET_BITS-1:0]};
        write_data[m] = head[First][EntryBits-1:1];
      end else begin
        write_valid[m] = take_second & ~is_marker[Second] & ~full[Second];
        write_address[m] = {1'b1, level_count[Second][SET_BITS-1:0]};
        write_data[m] = head[Second][EntryBits-1:1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        second_last[m] <= 1'b0;
      end else if (take_first | take_second) begin
        second_last[m] <= take_second;
      end
    end
  end

  // Add up the markers' lost entries, saturating at 1023
  logic [11:0] lost_sum;

  always_comb begin
    lost_sum = {2'b0, lost};
    for (int s = 0; s < LEVELS; s++) begin
      if (pop[s] & is_marker[s]) begin
        if (|head[s][LostLsb+10 +: COUNT_BITS-10]) begin
          lost_sum = lost_sum + 12'd1023;
        end else begin
          lost_sum = lost_sum + 12'(head[s][LostLsb +: 10]);
        end
      end
    end
  end

  // Region fill, markers and loss flags of the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost <= '0;
    end else if (end_sent) begin
      lost <= '0;
    end else begin
      lost <= (lost_sum > 12'd1023) ? 10'h3ff : lost_sum[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      markers_in <= '0;
      dropped <= 1'b0;
      forced <= 1'b0;
      overflow <= 1'b0;
      for (int s = 0; s < LEVELS; s++) begin
        level_count[s] <= '0;
      end
    end else if (end_sent) begin
      markers_in <= '0;
      dropped <= 1'b0;
      forced <= 1'b0;
      overflow <= 1'b0;
      for (int s = 0; s < LEVELS; s++) begin
        level_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < LEVELS; s++) begin
        if (pop[s] & is_marker[s]) begin
          markers_in[s] <= 1'b1;
          if (head[s][DroppedBit]) begin
            dropped <= 1'b1;
          end
          if (head[s][ForcedBit]) begin
            forced <= 1'b1;
          end
        end
        if (pop[s] & ~is_marker[s] & ~full[s]) begin
          level_count[s] <= level_count[s] + 1'b1;
        end
      end
      if (|region_drop) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
