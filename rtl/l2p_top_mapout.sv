// ============================================================================
// l2p_top_mapout.sv : map-out queues, group arbiter and sync beats
// ============================================================================

module l2p_top_mapout
  import l2p_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Slice map-out ports
  input  logic [3:0]                mo_valid,
  input  logic [3:0][BEAT_W-1:0]    mo_data,
  input  logic [3:0]                mo_last,
  output logic [3:0]                mo_credit,

  // Fabric map-out port
  output logic                      fab_mo_valid,
  input  logic                      fab_mo_ready,
  output logic [BEAT_W-1:0]         fab_mo_data,

  // SYNC beats sent since the core reset
  output logic [CONTROLLERS-1:0]    sync_sent
);

  logic [3:0]             head_valid;
  logic [3:0][BEAT_W:0]   head;
  logic [3:0]             pop;
  logic [3:0][3:0]        groups;
  logic [3:0][3:0]        groups_next;
  logic [3:0]             group_one;
  logic [3:0]             group_two;
  logic [3:0]             group_ready;
  logic [4:0]             sync_count;
  logic [4:0]             sync_sent_count;
  logic                   syncing;
  logic                   space;
  logic                   push;
  logic [BEAT_W-1:0]      push_data;
  logic                   selected;
  logic [1:0]             selected_slice;
  logic                   sending;
  logic                   sending_last;
  logic                   choice_valid;
  logic [1:0]             choice;
  logic [1:0]             last_choice;

  assign syncing      = !sync_count[4];
  assign push         = space && (syncing || selected);
  assign sending      = space && !syncing && selected;
  assign sending_last = sending && head[selected_slice][BEAT_W];

  // Queue beside each slice
  for (genvar k = 0; k < 4; k++) begin : g_lane
    l2p_top_queue #(
      .WIDTH (BEAT_W + 1),
      .DEPTH (MO_CREDITS)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (mo_valid[k]),
      .push_data  ({mo_last[k], mo_data[k]}),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head[k])
    );

    assign pop[k] = sending && (selected_slice == 2'(k));

    // Whole groups waiting
    // A group is chosen only once its last beat is queued, so its beats
    // leave back to back.
    assign groups_next[k] = groups[k]
                          + 4'(mo_valid[k] && mo_last[k])
                          - 4'(pop[k] && head[k][BEAT_W]);

    always_ff @(posedge clk) begin
      if (reset) begin
        groups[k]    <= '0;
        group_one[k] <= 1'b0;
        group_two[k] <= 1'b0;
      end else begin
        groups[k]    <= groups_next[k];
        group_one[k] <= (groups_next[k] != 4'd0);
        group_two[k] <= (groups_next[k] > 4'd1);
      end
    end

    // A group that leaves in this cycle is no longer there to choose
    assign group_ready[k] = (sending_last && (selected_slice == 2'(k))) ? group_two[k] : group_one[k];
  end

  // Next group, round robin after the last choice
  always_comb begin
    choice_valid = 1'b0;
    choice       = last_choice;
    for (int offset = 4; offset >= 1; offset--) begin
      if (group_ready[2'(last_choice + 2'(offset))]) begin
        choice_valid = 1'b1;
        choice       = 2'(last_choice + 2'(offset));
      end
    end
  end

  // Selection register
  // The queue is chosen a cycle ahead to keep the arbiter off the select of
  // the output multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      selected       <= 1'b0;
      selected_slice <= '0;
      last_choice    <= 2'd3;
    end else if (!selected || sending_last) begin
      selected <= choice_valid;
      if (choice_valid) begin
        selected_slice <= choice;
        last_choice    <= choice;
      end
    end
  end

  // SYNC beats, controller 0 first
  // A controller counts as sent only once its SYNC has been transferred on
  // the port, since an echo that comes in before then answers an older SYNC.
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_count      <= '0;
      sync_sent_count <= '0;
      mo_credit       <= '0;
    end else begin
      if (space && syncing) begin
        sync_count <= sync_count + 1'b1;
      end
      if (fab_mo_valid && fab_mo_ready && !sync_sent_count[4]) begin
        sync_sent_count <= sync_sent_count + 1'b1;
      end
      mo_credit <= pop;
    end
  end

  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_sync
    assign sync_sent[c] = (sync_sent_count > 5'(c));
  end

  // Output buffer
  assign push_data = syncing ? {BEAT_SYNC, sync_count[3:0], 136'd0} : head[selected_slice][BEAT_W-1:0];

  l2p_top_output_buffer #(
    .WIDTH (BEAT_W)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .space     (space),
    .out_valid (fab_mo_valid),
    .out_ready (fab_mo_ready),
    .out_data  (fab_mo_data)
  );

endmodule
