// Reset synchronizer

module hhd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Hand the reset to the pin in test mode, so that the tester controls it
  assign rst_n_sync = scan_mode ? rst_n_async : sync_stage2_q;

endmodule
