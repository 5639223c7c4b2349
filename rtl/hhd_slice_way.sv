// One way of the level slice

module hhd_slice_way (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               scan_mode,

  // Read at edge 3
  input  logic                               read_enable,
  input  logic [hhd_pkg::SET_BITS-1:0]       read_set,

  // Write register and history
  input  logic                               write_enable,
  input  logic [hhd_pkg::SET_BITS-1:0]       write_set,
  input  logic [hhd_pkg::ENTRY_BITS-1:0]     write_entry,
  input  logic [hhd_pkg::ENTRY_BITS-1:1]     history1_entry,
  input  logic [hhd_pkg::ENTRY_BITS-1:1]     history2_entry,

  // Forward match of the operation in stage 3
  input  logic                               stage3_valid,
  input  logic                               stage3_epoch,
  input  logic                               match_next,
  input  logic                               match_write,
  input  logic                               match_history1,
  input  logic                               stale_next,
  input  logic                               stale_write,
  input  logic                               stale_history1,

  // Compare of the operation in stage 4
  input  logic                               stage4_valid,
  input  logic [hhd_pkg::TAG_BITS-1:0]       stage4_tag,
  input  logic [hhd_pkg::COUNT_BITS-1:0]     threshold,
  output logic [hhd_pkg::COUNT_BITS-1:0]     live_count,

  // Stage 5 results
  output logic [hhd_pkg::ENTRY_BITS-1:1]     compare_entry,
  output logic                               compare_stale,
  output logic                               compare_heavy,
  output logic                               compare_hit
);

  import hhd_pkg::*;

  logic [ENTRY_BITS-1:0] read_entry;

  hhd_way_ram u_ram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .read_entry   (read_entry),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_entry  (write_entry)
  );

  // Way register clock
  logic way_clk;

  hhd_clock_gate u_way_gate (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (way_clk)
  );

  // Capture the macro output beside the macro
  logic [ENTRY_BITS-1:1] way_entry;

  always_ff @(posedge way_clk) begin
    way_entry <= read_entry[ENTRY_BITS-1:1];
  end

  // Register the forward source, youngest write first
  logic forward_write;
  logic forward_history1;
  logic forward_history2;
  logic forward_memory;
  logic way_stale;
  logic memory_stale;

  assign memory_stale = read_entry[ENTRY_EPOCH_BIT] ^ stage3_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
      forward_history1 <= 1'b0;
      forward_history2 <= 1'b0;
      forward_memory <= 1'b0;
      way_stale <= 1'b0;
    end else if (stage3_valid) begin
      forward_write <= match_next;
      forward_history1 <= ~match_next & match_write;
      forward_history2 <= ~match_next & ~match_write & match_history1;
      forward_memory <= ~match_next & ~match_write & ~match_history1;
      if (match_next) begin
        way_stale <= stale_next;
      end else if (match_write) begin
        way_stale <= stale_write;
      end else if (match_history1) begin
        way_stale <= stale_history1;
      end else begin
        way_stale <= memory_stale;
      end
    end
  end

  // Forward data mux, one select per source so that no decode sits in front of it
  logic [ENTRY_BITS-1:1] live_entry;

  assign live_entry = ({(ENTRY_BITS-1){forward_write}} & write_entry[ENTRY_BITS-1:1])
                    | ({(ENTRY_BITS-1){forward_history1}} & history1_entry)
                    | ({(ENTRY_BITS-1){forward_history2}} & history2_entry)
                    | ({(ENTRY_BITS-1){forward_memory}} & way_entry);

  // Stale entries count as empty and never match
  logic [COUNT_BITS-1:0] entry_count;
  logic [TAG_BITS-1:0] entry_tag;
  logic tag_equal;
  logic heavy;

  assign entry_count = live_entry[ENTRY_COUNT_LSB +: COUNT_BITS];
  assign entry_tag = live_entry[ENTRY_TAG_LSB +: TAG_BITS];
  assign live_count = entry_count & {COUNT_BITS{~way_stale}};
  assign tag_equal = entry_tag == stage4_tag;
  // Keep empty entries out even at threshold 0
  assign heavy = (entry_count >= threshold) & (entry_count != '0);

  // Result register clock
  logic compare_clk;

  hhd_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (stage4_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_entry <= live_entry;
    compare_stale <= way_stale;
    compare_heavy <= heavy;
    compare_hit <= tag_equal & ~way_stale;
  end

endmodule
