// ============================================================================
// l2p_top_mapin.sv : map-in decode, sync filter and slice fan-out
// ============================================================================

module l2p_top_mapin
  import l2p_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Fabric map-in port
  input  logic                      fab_mi_valid,
  output logic                      fab_mi_ready,
  input  logic [BEAT_W-1:0]         fab_mi_data,

  // Sync state
  input  logic [CONTROLLERS-1:0]    sync_sent,
  output logic [CONTROLLERS-1:0]    synced,

  // Slice map-in ports
  input  logic [3:0]                mi_credit,
  output logic [3:0]                mi_valid,
  output logic [3:0][BEAT_W-1:0]    mi_data,
  output logic [3:0][33:0]          mi_hash,

  // Lookup hold while an UPDATE waits
  output logic                      update_waiting
);

  logic              head_valid;
  logic              second_valid;
  logic [BEAT_W-1:0] head;
  logic              pop;
  logic [3:0]        beat_type;
  logic [3:0]        controller;
  logic [1:0]        fill_slice;
  logic [SEG_W-1:0]  hash;
  logic [1:0]        update_slice;
  logic              is_fill;
  logic              is_update;
  logic              is_echo;
  logic              fill_taken;
  logic [3:0]        credit_available;
  logic [3:0]        forward;

  // Input buffer
  l2p_top_skid #(
    .WIDTH (BEAT_W),
    .DEPTH (2)
  ) u_skid (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .accept       (1'b1),
    .in_valid     (fab_mi_valid),
    .in_ready     (fab_mi_ready),
    .in_data      (fab_mi_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .second_valid (second_valid),
    .head_data    (head)
  );

  // Head decode
  assign beat_type  = head[143:140];
  assign controller = head[139:136];
  assign fill_slice = head[135:134];

  assign is_fill    = (beat_type == BEAT_FILL);
  assign is_update  = (beat_type == BEAT_UPDATE);
  assign is_echo    = (beat_type == BEAT_SYNC_ECHO);
  assign fill_taken = is_fill && synced[controller];

  l2p_hash u_hash (
    .segment (head[35:0]),
    .hash    (hash)
  );

  assign update_slice = hash[35:34];

  // Only an UPDATE waits, and only for its own slice's credit
  assign pop = head_valid && !(is_update && !credit_available[update_slice]);

  // An UPDATE taken from the fabric that waits here for its slice's credit
  // is not yet visible to the slice's row check, so lookups stop at the
  // hash stage meanwhile. A beat behind a waiting head may be an UPDATE
  // too, so the hold lasts one cycle past the head's pop.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_waiting <= 1'b0;
    end else begin
      update_waiting <= head_valid && is_update && (!credit_available[update_slice] || second_valid);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic              gated_clk;
    logic [BEAT_W-1:0] stored_data;
    logic [33:0]       stored_hash;

    assign forward[k] = head_valid
                     && ((fill_taken && (fill_slice == 2'(k)))
                      || (is_update && (update_slice == 2'(k)) && credit_available[k]));

    // Update credits
    l2p_top_credit #(
      .DEPTH (UPD_CREDITS)
    ) u_credit (
      .clk       (clk),
      .reset     (reset),
      .give      (mi_credit[k]),
      .take      (forward[k] && is_update),
      .available (credit_available[k])
    );

    // Stage register beside the slice
    always_ff @(posedge clk) begin
      if (reset) begin
        mi_valid[k] <= 1'b0;
      end else begin
        mi_valid[k] <= forward[k];
      end
    end

    l2p_clock_gate u_gate (
      .clk     (clk),
      .enable  (forward[k]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= head;
      stored_hash <= hash[33:0];
    end

    assign mi_data[k] = stored_data;
    assign mi_hash[k] = stored_hash;
  end

  // Sync after a core reset
  // An echo counts only once this block has sent its own SYNC to that
  // controller, because an earlier echo answers a SYNC from before the reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= '0;
    end else if (head_valid && is_echo && sync_sent[controller]) begin
      synced[controller] <= 1'b1;
    end
  end

endmodule
