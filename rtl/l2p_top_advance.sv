// ============================================================================
// l2p_top_advance.sv : pointer advance phase, busy and owner rewrite
// ============================================================================

module l2p_top_advance
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Pointer write
  input  logic                    start,
  input  logic                    start_table,
  input  logic [11:0]             start_bucket,
  output logic                    busy,
  output logic                    phase,

  // Lookups resolved and requests gone
  input  logic                    resolve_valid,
  input  logic                    resolve_phase,
  input  logic                    left_valid,
  input  logic                    left_phase,

  // Owner table read
  output logic                    entry_request,
  output logic                    entry_table,
  output logic [11:0]             entry_bucket,
  input  logic                    entry_done,
  input  logic [OWNER_W-1:0]      entry_value,

  // Owner rewrite command
  input  logic [3:0]              adv_done,
  output logic [3:0]              adv_valid,
  output logic [3:0][ADV_W-1:0]   adv_data
);

  // Enough for every lookup that four slices and the top can hold
  localparam int COUNT_W = 10;

  typedef enum logic [2:0] {
    ADVANCE_IDLE,
    ADVANCE_SETTLE,
    ADVANCE_DRAIN,
    ADVANCE_READ,
    ADVANCE_REWRITE
  } advance_state_t;

  advance_state_t           state;
  logic [1:0][COUNT_W-1:0]  in_flight;
  logic [3:0]               done_seen;
  logic [1:0]               target;

  assign target = entry_bucket[11:10];

  // Lookups in flight by phase
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        in_flight[p] <= in_flight[p]
                      + COUNT_W'(resolve_valid && (resolve_phase == 1'(p)))
                      - COUNT_W'(left_valid && (left_phase == 1'(p)));
      end
    end
  end

  // Rewrite done, one register beside each slice
  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
    end else begin
      done_seen <= adv_done;
    end
  end

  // Advance sequence
  // The count is read one cycle after the write, because a lookup resolved
  // in the cycle of the write reaches it only then.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= ADVANCE_IDLE;
      busy          <= 1'b0;
      phase         <= 1'b0;
      entry_request <= 1'b0;
      adv_valid     <= '0;
    end else begin
      adv_valid <= '0;
      case (state)
        ADVANCE_IDLE: begin
          if (start) begin
            state <= ADVANCE_SETTLE;
            busy  <= 1'b1;
            phase <= !phase;
          end
        end
        ADVANCE_SETTLE: begin
          state <= ADVANCE_DRAIN;
        end
        ADVANCE_DRAIN: begin
          if (in_flight[!phase] == '0) begin
            state         <= ADVANCE_READ;
            entry_request <= 1'b1;
          end
        end
        ADVANCE_READ: begin
          if (entry_done) begin
            state             <= ADVANCE_REWRITE;
            entry_request     <= 1'b0;
            adv_valid[target] <= 1'b1;
          end
        end
        ADVANCE_REWRITE: begin
          if (done_seen[target]) begin
            state <= ADVANCE_IDLE;
            busy  <= 1'b0;
          end
        end
        default: begin
          state <= ADVANCE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ADVANCE_IDLE) && start) begin
      entry_table  <= start_table;
      entry_bucket <= start_bucket;
    end
  end

  // Rewrite command register beside each slice
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if ((state == ADVANCE_READ) && entry_done && (target == 2'(k))) begin
        adv_data[k] <= {entry_value, entry_bucket[3:0], entry_bucket[9:4]};
      end
    end
  end

endmodule
