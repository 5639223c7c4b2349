// Single-port memory wrapper

module hhd_sp_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold the macro off in test mode
  logic macro_enable;
  assign macro_enable = enable & ~scan_mode;

  // Clock the macro only in a cycle that accesses it. The test enable stays low, since test mode
  // must never clock the macro.
  logic macro_clk;

  hhd_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
