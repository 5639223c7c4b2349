// Eviction minimum select

module hhd_slice_min_select (
  input  logic [hhd_pkg::WAYS-1:0]                         candidate,
  input  logic [hhd_pkg::WAYS-1:0][hhd_pkg::COUNT_BITS-1:0] count,
  output logic [hhd_pkg::WAYS-1:0]                         minimum
);

  localparam int WAYS = hhd_pkg::WAYS;

  // Compare every pair once, the lower way wins a tie
  logic [WAYS-1:0][WAYS-1:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        beats[i][j] = count[i] <= count[j];
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  // Keep the candidate that no other candidate beats
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      minimum[i] = candidate[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          minimum[i] = minimum[i] & (~candidate[j] | beats[i][j]);
        end
      end
    end
  end

endmodule
