// ============================================================================
// l2p_slice_map_in.sv : map-in register and update queue
// ============================================================================

module l2p_slice_map_in (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Map-in port
  input  logic                  mi_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]          mi_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [33:0]           mi_hash,
  output logic                  mi_credit,

  // Fill beat
  output logic                  fill_valid,
  output logic [2:0]            fill_slot,
  output logic                  fill_seq,
  output logic [1:0]            fill_beat,
  output logic [127:0]          fill_data,

  // Update queue head
  output logic                  update_valid,
  output l2p_slice_pkg::update_t update_head,
  input  logic                  update_dequeue,

  // Segment and row of every queued update
  output logic [3:0]            queued,
  output logic [3:0][35:0]      queued_row
);

  import l2p_pkg::BEAT_FILL;
  import l2p_pkg::BEAT_UPDATE;
  import l2p_slice_pkg::*;

  localparam int DEPTH = 4;

  // Input register, without the slice field that the top has matched
  logic         in_valid;
  logic [3:0]   in_type;
  logic [3:0]   in_ctrl;
  logic [5:0]   in_header;
  logic [127:0] in_payload;
  logic [33:0]  in_hash;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mi_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_type    <= mi_data[143:140];
    in_ctrl    <= mi_data[139:136];
    in_header  <= mi_data[133:128];
    in_payload <= mi_data[127:0];
    in_hash    <= mi_hash;
  end

  // Fill beat fields
  assign fill_valid = in_valid && in_type == BEAT_FILL;
  assign fill_slot  = in_header[5:3];
  assign fill_seq   = in_header[2];
  assign fill_beat  = in_header[1:0];
  assign fill_data  = in_payload;

  // ==========================================================================
  // Update queue
  // ==========================================================================

  logic    in_update;
  update_t in_record;

  assign in_update         = in_valid && in_type == BEAT_UPDATE;
  assign in_record.ctrl    = in_ctrl;
  assign in_record.segment = in_payload[35:0];
  assign in_record.entry   = in_payload[39:36];
  assign in_record.hash    = in_hash;

  l2p_secded_encode u_encode (
    .ppa      (in_payload[65:40]),
    .codeword (in_record.codeword)
  );

  update_t [DEPTH-1:0] queue;
  logic [1:0]          read_pointer;
  logic [1:0]          write_pointer;
  logic [2:0]          count;

  assign update_valid = count != 3'd0;
  assign update_head  = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      mi_credit     <= 1'b0;
    end else begin
      if (in_update) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (update_dequeue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count + (in_update ? 3'd1 : 3'd0) - (update_dequeue ? 3'd1 : 3'd0);
      mi_credit <= update_dequeue;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    l2p_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (in_update && write_pointer == 2'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    update_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= in_record;
    end

    assign queue[i] = stored;

    // Distance from the head, modulo the depth
    logic [1:0] offset;

    assign offset        = 2'(i) - read_pointer;
    assign queued[i]     = {1'b0, offset} < count;
    assign queued_row[i] = {stored.hash, stored.entry[3:2]};
  end

endmodule
