// Roll-up candidate receive buffer

module hhd_rollup_buffer
  import hhd_pkg::*;
#(
  // Entry: {prefix 32, count 24, error in units of 128 8, marker 1}
  localparam int EntryBits = 32 + COUNT_BITS + 8 + 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [EntryBits-1:0] push_entry,
  input  logic                 pop,
  output logic                 empty,
  output logic [EntryBits-1:0] head
);

  localparam int Depth = CAND_CREDITS;
  localparam int PointerBits = $clog2(Depth);

  logic [EntryBits-1:0]   entries [Depth];
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits:0]   fill;

  // Entries, each clocked only on its own push or in reset
  for (genvar i = 0; i < Depth; i++) begin : gen_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = (push & (write_pointer == PointerBits'(i))) | ~reset_n;

    hhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [EntryBits-1:0] entry;

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign entries[i] = entry;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  assign empty = fill == '0;
  assign head = entries[read_pointer];

endmodule
