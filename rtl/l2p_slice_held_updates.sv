// ============================================================================
// l2p_slice_held_updates.sv : buffer of UPDATEs held for pending segments
// ============================================================================

module l2p_slice_held_updates (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Allocation
  output logic        free_any,
  output logic [2:0]  free_index,
  input  logic        allocate,
  input  logic [2:0]  allocate_slot,
  input  logic [3:0]  allocate_entry,
  input  logic [31:0] allocate_codeword,

  // Cancel older UPDATEs of one entry
  input  logic        cancel,
  input  logic [2:0]  cancel_slot,
  input  logic [3:0]  cancel_entry,

  // Replay
  input  logic [2:0]  read_index,
  output logic        read_live,
  output logic [31:0] read_codeword,
  input  logic        release_entry,
  input  logic [2:0]  release_index
);

  logic [7:0]       used;
  logic [7:0]       live;
  logic [7:0][2:0]  held_slot;
  logic [7:0][3:0]  held_entry;
  logic [7:0][31:0] held_codeword;

  // Free entry
  always_comb begin
    free_any   = ~&used;
    free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!used[i]) begin
        free_index = 3'(i);
      end
    end
  end

  // Entry flags
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      live <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (release_entry && release_index == 3'(i)) begin
          used[i] <= 1'b0;
          live[i] <= 1'b0;
        end
        if (cancel && used[i] && held_slot[i] == cancel_slot && held_entry[i] == cancel_entry) begin
          live[i] <= 1'b0;
        end
        if (allocate && free_index == 3'(i)) begin
          used[i] <= 1'b1;
          live[i] <= 1'b1;
        end
      end
    end
  end

  // Entry contents
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clock;

    l2p_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (allocate && free_index == 3'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [2:0]  stored_slot;
    logic [3:0]  stored_entry;
    logic [31:0] stored_codeword;

    always_ff @(posedge entry_clock) begin
      stored_slot     <= allocate_slot;
      stored_entry    <= allocate_entry;
      stored_codeword <= allocate_codeword;
    end

    assign held_slot[i]     = stored_slot;
    assign held_entry[i]    = stored_entry;
    assign held_codeword[i] = stored_codeword;
  end

  assign read_live     = live[read_index];
  assign read_codeword = held_codeword[read_index];

endmodule
