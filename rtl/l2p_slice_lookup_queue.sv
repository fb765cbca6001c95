// ============================================================================
// l2p_slice_lookup_queue.sv : lookup input register and queue
// ============================================================================

module l2p_slice_lookup_queue (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Lookup port
  input  logic                  lk_valid,
  input  logic [62:0]           lk_data,
  input  logic [3:0]            lk_owner,
  output logic                  lk_credit,

  // Next lookup for a read slot
  output logic                  head_valid,
  output logic [33:0]           head_hash,
  output l2p_slice_pkg::lookup_t head_lookup,
  input  logic                  head_take
);

  import l2p_pkg::LK_CREDITS;
  import l2p_slice_pkg::*;

  localparam int DEPTH     = LK_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  // Input register
  logic        in_valid;
  logic [62:0] in_data;
  lookup_t     in_lookup;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lk_data;
  end

  // The owner arrives one cycle after its lookup
  assign in_lookup.phase  = in_data[62];
  assign in_lookup.opcode = in_data[61:54];
  assign in_lookup.tag    = in_data[53:38];
  assign in_lookup.entry  = in_data[37:34];
  assign in_lookup.owner  = lk_owner;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [DEPTH-1:0][33:0] queue_hash;
  lookup_t [DEPTH-1:0]    queue_lookup;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W-1:0]   write_pointer;
  logic [COUNT_W-1:0]     count;
  logic                   bypass;
  logic                   push;
  logic                   pull;

  assign bypass = count == '0;
  assign push   = in_valid && !(bypass && head_take);
  assign pull   = !bypass && head_take;

  assign head_valid  = bypass ? in_valid : 1'b1;
  assign head_hash   = bypass ? in_data[33:0] : queue_hash[read_pointer];
  assign head_lookup = bypass ? in_lookup : queue_lookup[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      lk_credit     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count     <= count + COUNT_W'(push) - COUNT_W'(pull);
      lk_credit <= head_take;
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    l2p_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && write_pointer == POINTER_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [33:0] stored_hash;
    lookup_t     stored_lookup;

    always_ff @(posedge entry_clock) begin
      stored_hash   <= in_data[33:0];
      stored_lookup <= in_lookup;
    end

    assign queue_hash[i]   = stored_hash;
    assign queue_lookup[i] = stored_lookup;
  end

endmodule
