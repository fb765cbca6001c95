// ============================================================================
// l2p_top_request.sv : request capture queues and output arbiter
// ============================================================================

module l2p_top_request
  import l2p_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Slice request ports
  input  logic [3:0]           rq_valid,
  input  logic [3:0][REQ_W-1:0] rq_data,
  input  logic [3:0]           rq_phase,
  output logic [3:0]           rq_credit,

  // Fabric request port
  output logic                 fab_rq_valid,
  input  logic                 fab_rq_ready,
  output logic [REQ_W-1:0]     fab_rq_data,

  // Requests gone, for the advance
  output logic                 left_valid,
  output logic                 left_phase
);

  logic [3:0]             head_valid;
  logic [3:0][REQ_W:0]    head;
  logic [3:0]             pop;
  logic                   space;
  logic                   push;
  logic                   grant_valid;
  logic [1:0]             grant;
  logic [1:0]             last_grant;
  logic [REQ_W:0]         output_word;
  logic                   fab_rq_phase;

  // Capture queue beside each slice
  for (genvar k = 0; k < 4; k++) begin : g_lane
    l2p_top_queue #(
      .WIDTH (REQ_W + 1),
      .DEPTH (RQ_CREDITS)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (rq_valid[k]),
      .push_data  ({rq_phase[k], rq_data[k]}),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head[k])
    );

    assign pop[k] = push && (grant == 2'(k));
  end

  // Round robin after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant       = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_grant + 2'(offset))]) begin
        grant_valid = 1'b1;
        grant       = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign push = space && grant_valid;

  // Grant state and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd3;
      rq_credit  <= '0;
      left_valid <= 1'b0;
    end else begin
      if (push) begin
        last_grant <= grant;
      end
      rq_credit  <= pop;
      left_valid <= fab_rq_valid && fab_rq_ready;
    end
  end

  // Output buffer
  l2p_top_output_buffer #(
    .WIDTH (REQ_W + 1)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (head[grant]),
    .space     (space),
    .out_valid (fab_rq_valid),
    .out_ready (fab_rq_ready),
    .out_data  (output_word)
  );

  assign fab_rq_data  = output_word[REQ_W-1:0];
  assign fab_rq_phase = output_word[REQ_W];

  always_ff @(posedge clk) begin
    left_phase <= fab_rq_phase;
  end

endmodule
