// Way memory wrapper

module hhd_way_ram (
  input  logic                              clk,
  input  logic                              scan_mode,
  input  logic                              read_enable,
  input  logic [hhd_pkg::SET_BITS-1:0]      read_set,
  output logic [hhd_pkg::ENTRY_BITS-1:0]    read_entry,
  input  logic                              write_enable,
  input  logic [hhd_pkg::SET_BITS-1:0]      write_set,
  input  logic [hhd_pkg::ENTRY_BITS-1:0]    write_entry
);

  // Keep both ports idle in test mode so scan patterns never disturb the rows
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable = read_enable & ~scan_mode;
  assign macro_write_enable = write_enable & ~scan_mode;

  // Clock each port only in a cycle that uses it. The test enables stay low, since no scan flop
  // sits behind these gates and test mode must never clock the macro.
  logic read_clk;
  logic write_clk;

  hhd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  hhd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_set),
    .rdata_out (read_entry),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_set),
    .wdata_in  (write_entry),
    .wmask_in  ({hhd_pkg::ENTRY_BITS{1'b1}})
  );

endmodule
