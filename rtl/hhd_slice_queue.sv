// Candidate queue of the level slice

module hhd_slice_queue (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  // Candidates of one operation, at most one per way
  input  logic                                             push_possible,
  input  logic                                             push_candidates,
  input  logic [hhd_pkg::WAYS-1:0]                         push_mask,
  input  logic [hhd_pkg::SET_BITS-1:0]                     push_set,
  input  logic [hhd_pkg::WAYS-1:0][hhd_pkg::ENTRY_BITS-1:1] push_entry,

  // End-of-window marker
  input  logic                                             push_marker,
  input  logic [hhd_pkg::SET_BITS-1:0]                     marker_set,
  input  logic [hhd_pkg::ENTRY_BITS-1:1]                   marker_entry,

  // Head of the queue
  input  logic                                             pop,
  output logic [$clog2(hhd_pkg::QUEUE_DEPTH):0]            used,
  output logic                                             head_marker,
  output logic [hhd_pkg::SET_BITS-1:0]                     head_set,
  output logic [hhd_pkg::ENTRY_BITS-1:1]                   head_entry
);

  import hhd_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int RANK_BITS = $clog2(WAYS);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0] read_select;

  // Rank each candidate among the pushed ones
  logic [WAYS-1:0][RANK_BITS-1:0] rank;
  logic [POINTER_BITS:0] pushed;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rank[w] = '0;
      for (int v = 0; v < w; v++) begin
        rank[w] = rank[w] + RANK_BITS'(push_mask[v]);
      end
    end
  end

  always_comb begin
    pushed = '0;
    if (push_candidates) begin
      for (int w = 0; w < WAYS; w++) begin
        pushed = pushed + (POINTER_BITS + 1)'(push_mask[w]);
      end
    end else if (push_marker) begin
      pushed = 1;
    end
  end

  // Steer candidate r to slot write_pointer + r, written only into free slots
  // and counted only when taken, so the select ignores whether the push is taken
  logic [DEPTH-1:0][WAYS-1:0] way_to_slot;
  logic [DEPTH-1:0] marker_to_slot;
  logic [POINTER_BITS-1:0] offset;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      offset = POINTER_BITS'(s) - write_pointer;
      for (int w = 0; w < WAYS; w++) begin
        way_to_slot[s][w] = push_mask[w] & (offset == POINTER_BITS'(rank[w]));
      end
      marker_to_slot[s] = push_marker & (offset == '0);
    end
  end

  // Clock every free slot when a push may come, which keeps the rank logic off the gate enables
  logic [DEPTH-1:0] slot_free;
  logic [POINTER_BITS-1:0] age;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      age = POINTER_BITS'(s) - read_pointer;
      slot_free[s] = (POINTER_BITS + 1)'(age) >= used;
    end
  end

  // Slot storage
  logic [DEPTH-1:0] slot_marker;
  logic [DEPTH-1:0][SET_BITS-1:0] slot_set;
  logic [DEPTH-1:0][ENTRY_BITS-1:1] slot_entry;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_BITS-1:1] next_entry;

    hhd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((push_possible & slot_free[s]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_comb begin
      next_entry = '0;
      for (int w = 0; w < WAYS; w++) begin
        next_entry = next_entry | ({(ENTRY_BITS-1){way_to_slot[s][w]}} & push_entry[w]);
      end
      if (marker_to_slot[s]) begin
        next_entry = marker_entry;
      end
    end

    logic stored_marker;
    logic [SET_BITS-1:0] stored_set;
    logic [ENTRY_BITS-1:1] stored_entry;

    always_ff @(posedge slot_clk) begin
      stored_marker <= marker_to_slot[s];
      stored_set <= marker_to_slot[s] ? marker_set : push_set;
      stored_entry <= next_entry;
    end

    assign slot_marker[s] = stored_marker;
    assign slot_set[s] = stored_set;
    assign slot_entry[s] = stored_entry;
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      used <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushed);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      used <= used + pushed - (POINTER_BITS + 1)'(pop);
    end
  end

  // Read the head through a one-hot select, it feeds the inverse hash
  always_comb begin
    head_marker = 1'b0;
    head_set = '0;
    head_entry = '0;
    for (int s = 0; s < DEPTH; s++) begin
      head_marker = head_marker | (read_select[s] & slot_marker[s]);
      head_set = head_set | ({SET_BITS{read_select[s]}} & slot_set[s]);
      head_entry = head_entry | ({(ENTRY_BITS-1){read_select[s]}} & slot_entry[s]);
    end
  end

endmodule
