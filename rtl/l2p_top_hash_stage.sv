// ============================================================================
// l2p_top_hash_stage.sv : lookup hash, hold window and slice registers
// ============================================================================

module l2p_top_hash_stage
  import l2p_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Ingress head
  input  logic                       head_valid,
  input  logic [LOOKUP_W-1:0]        head_data,
  output logic                       go,

  // Ownership state
  input  logic [12:0]                pointer,
  input  logic [12:0]                handover,
  input  logic                       epoch,
  input  logic                       phase,
  input  logic                       table_hold,
  input  logic                       update_waiting,
  output logic [7:0]                 table_row,

  // Slice lookup ports
  input  logic [3:0]                 lk_credit,
  output logic [3:0]                 lk_valid,
  output logic [3:0][SLICE_LK_W-1:0] lk_data,

  // Resolution
  output logic                       resolve_valid,
  output logic                       resolve_phase,
  output logic                       resolve_table,
  output logic [1:0]                 resolve_slice,
  output logic [3:0]                 resolve_entry
);

  logic [SEG_W-1:0] hash;
  logic [11:0]      bucket;
  logic [1:0]       slice;
  logic             below_pointer;
  logic             below_handover;
  logic             held;
  logic [3:0]       credit_available;
  logic [3:0]       take;

  l2p_hash u_hash (
    .segment (head_data[39:4]),
    .hash    (hash)
  );

  assign bucket    = hash[35:24];
  assign slice     = hash[35:34];
  assign table_row = hash[35:28];

  // Map-in hold, registered again beside the ingress since the map-in
  // buffer stands in the east strip
  logic update_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_hold <= 1'b0;
    end else begin
      update_hold <= update_waiting;
    end
  end

  // Hold window and table choice
  assign below_pointer  = ({1'b0, bucket} < pointer);
  assign below_handover = ({1'b0, bucket} < handover);
  assign held           = below_pointer && !below_handover;

  assign go = head_valid && credit_available[slice] && !held && !table_hold && !update_hold;

  // Lookup credits
  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign take[k] = go && (slice == 2'(k));

    l2p_top_credit #(
      .DEPTH (LK_CREDITS)
    ) u_credit (
      .clk       (clk),
      .reset     (reset),
      .give      (lk_credit[k]),
      .take      (take[k]),
      .available (credit_available[k])
    );
  end

  // Resolution register at the owner tables
  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    resolve_phase <= phase;
    resolve_table <= below_pointer ? !epoch : epoch;
    resolve_slice <= slice;
    resolve_entry <= hash[27:24];
  end

  // Hash register beside each slice
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic                  gated_clk;
    logic [SLICE_LK_W-1:0] stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        lk_valid[k] <= 1'b0;
      end else begin
        lk_valid[k] <= take[k];
      end
    end

    l2p_clock_gate u_gate (
      .clk     (clk),
      .enable  (take[k]),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {phase, head_data[63:56], head_data[55:40], head_data[3:0], hash[33:0]};
    end

    assign lk_data[k] = stored;
  end

endmodule
