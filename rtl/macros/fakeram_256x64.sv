// Single-port 256x64 macro model

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] rows [256];

  // Read the old row, then write it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end
  end

endmodule
