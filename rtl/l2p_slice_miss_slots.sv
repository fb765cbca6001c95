// ============================================================================
// l2p_slice_miss_slots.sv : miss slots, fill acceptance and fill row
// ============================================================================

module l2p_slice_miss_slots #(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Slot view
  output l2p_slice_pkg::slot_state_t [7:0] slot_state,
  output logic [7:0][5:0]       slot_set,
  output logic [7:0][27:0]      slot_tag,
  output logic [7:0][2:0]       slot_way,
  output logic [7:0][3:0]       slot_owner,
  output logic [7:0]            slot_seq,
  output logic [3:0]            free_count,
  output logic [2:0]            free_index,

  // Victim search candidate
  output logic                  victim_valid,
  output logic [2:0]            victim_slot,

  // Refetch candidate
  output logic                  refetch_valid,
  output logic [2:0]            refetch_slot,
  input  logic                  refetch_queued,

  // Resolve stage events
  input  logic                  allocate,
  input  logic [5:0]            allocate_set,
  input  logic [27:0]           allocate_tag,
  input  logic [3:0]            allocate_owner,
  input  logic                  retag,
  input  logic [2:0]            retag_slot,
  input  logic [2:0]            retag_way,
  input  logic                  drop,
  input  logic [2:0]            drop_slot,
  input  logic                  replayed,
  input  logic [2:0]            replayed_slot,

  // Map-out events
  input  logic                  fetch_sent,
  input  logic [2:0]            fetch_sent_slot,

  // Hold list events
  input  logic                  pop,
  input  logic [2:0]            pop_slot,
  input  logic                  append,
  input  logic [2:0]            append_slot,
  input  logic [7:0]            list_empty,

  // Fill beats
  input  logic                  fill_valid,
  input  logic [2:0]            fill_slot,
  input  logic                  fill_seq,
  input  logic [1:0]            fill_beat,
  input  logic [127:0]          fill_data,

  // Fill row register and completion
  output l2p_slice_pkg::row_write_t fill_row,
  output logic                  fill_done,
  output logic [5:0]            fill_done_set,
  output logic [2:0]            fill_done_way
);

  import l2p_slice_pkg::*;

  logic [7:0]      drop_pending;
  logic [7:0][2:0] in_flight;
  logic [2:0]      victim_pointer;

  // ==========================================================================
  // Fill acceptance
  // ==========================================================================

  logic fill_match;
  logic fill_accept;
  logic fill_last;
  logic fill_dropped_now;
  logic fill_discard_last;

  assign fill_match        = fill_valid
                           && slot_state[fill_slot] == SLOT_FILLING
                           && slot_seq[fill_slot] == fill_seq;
  assign fill_accept       = fill_match && !drop_pending[fill_slot];
  assign fill_last         = fill_accept && fill_beat == 2'd3;

  // A drop decided in the cycle of the last beat still cancels the fill,
  // because the UPDATE written through is missing from these rows.
  assign fill_dropped_now  = drop && drop_slot == fill_slot;
  assign fill_discard_last = fill_match && fill_beat == 2'd3
                           && (drop_pending[fill_slot] || fill_dropped_now);

  // Each accepted row is registered once before its data write
  logic fill_clock;

  l2p_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill_accept),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  logic         fill_row_valid;
  logic [2:0]   fill_row_way;
  logic [5:0]   fill_row_set;
  logic [1:0]   fill_row_index;
  logic [127:0] fill_row_data;

  always_ff @(posedge fill_clock) begin
    fill_row_way   <= slot_way[fill_slot];
    fill_row_set   <= slot_set[fill_slot];
    fill_row_index <= fill_beat;
    fill_row_data  <= fill_data;
  end

  assign fill_row = '{valid: fill_row_valid, way: fill_row_way, set: fill_row_set,
                      row: fill_row_index, data: fill_row_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_row_valid <= 1'b0;
      fill_done      <= 1'b0;
    end else begin
      fill_row_valid <= fill_accept;
      fill_done      <= fill_last && !fill_dropped_now;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_set <= slot_set[fill_slot];
    fill_done_way <= slot_way[fill_slot];
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  slot_state_t [7:0] next_state;
  logic [7:0]        next_drop;
  logic [7:0]        next_seq;
  logic [7:0][2:0]   next_in_flight;

  always_comb begin
    next_state     = slot_state;
    next_drop      = drop_pending;
    next_seq       = slot_seq;
    next_in_flight = in_flight;
    for (int k = 0; k < 8; k++) begin

      // Replays between the list and the resolve stage
      next_in_flight[k] = in_flight[k]
                        + ((pop && pop_slot == 3'(k)) ? 3'd1 : 3'd0)
                        - ((replayed && replayed_slot == 3'(k)) ? 3'd1 : 3'd0);

      unique case (slot_state[k])
        SLOT_IDLE: begin
          if (allocate && free_index == 3'(k)) begin
            next_state[k] = SLOT_VICTIM;
            next_drop[k]  = 1'b0;
          end
        end

        SLOT_VICTIM: begin
          if (retag && retag_slot == 3'(k)) begin
            next_state[k] = SLOT_QUEUED;
          end
        end

        SLOT_QUEUED: begin
          if (fetch_sent && fetch_sent_slot == 3'(k)) begin
            next_state[k] = SLOT_FILLING;
            next_seq[k]   = ~slot_seq[k];
          end
        end

        SLOT_REFETCH: begin
          if (refetch_queued && refetch_slot == 3'(k)) begin
            next_state[k] = SLOT_QUEUED;
          end
        end

        SLOT_FILLING: begin
          if (fill_slot == 3'(k) && fill_discard_last) begin
            next_state[k] = SLOT_REFETCH;
            next_drop[k]  = 1'b0;
          end else if (fill_slot == 3'(k) && fill_last) begin
            next_state[k] = SLOT_REPLAY;
          end
        end

        SLOT_REPLAY: begin
          if (list_empty[k] && in_flight[k] == 3'd0 && !(append && append_slot == 3'(k))) begin
            next_state[k] = SLOT_IDLE;
          end
        end

        default: begin
          next_state[k] = SLOT_IDLE;
        end
      endcase

      // Fill dropped for an UPDATE written through
      if (drop && drop_slot == 3'(k)
          && (slot_state[k] == SLOT_QUEUED || slot_state[k] == SLOT_FILLING)
          && !(fill_slot == 3'(k) && fill_discard_last)) begin
        next_drop[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state   <= {8{SLOT_IDLE}};
      drop_pending <= '0;
      in_flight    <= '0;
      slot_seq     <= '0;
    end else begin
      slot_state   <= next_state;
      drop_pending <= next_drop;
      in_flight    <= next_in_flight;
      slot_seq     <= next_seq;
    end
  end

  // ==========================================================================
  // Free slot, registered from the next state
  // ==========================================================================

  logic [3:0] next_free_count;
  logic [2:0] next_free_index;

  always_comb begin
    next_free_count = '0;
    next_free_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (next_state[k] == SLOT_IDLE) begin
        next_free_count = next_free_count + 4'd1;
        next_free_index = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 4'd8;
      free_index <= '0;
    end else begin
      free_count <= next_free_count;
      free_index <= next_free_index;
    end
  end

  // ==========================================================================
  // Victim search and refetch candidates
  // ==========================================================================

  // The search rotates so no waiting slot is passed over. Whether the
  // candidate's set has a free way is registered a cycle ahead and is
  // checked again when the victim is chosen.
  logic [2:0] victim_next;
  logic [WAYS-1:0] victim_busy;

  assign victim_next = victim_pointer + 3'd1;

  always_comb begin
    victim_busy = '0;
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (slot_state[k] != SLOT_IDLE && slot_state[k] != SLOT_VICTIM
            && slot_set[k] == slot_set[victim_next] && slot_way[k] == 3'(w)) begin
          victim_busy[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_pointer <= '0;
      victim_valid   <= 1'b0;
    end else begin
      victim_pointer <= victim_next;
      victim_valid   <= next_state[victim_next] == SLOT_VICTIM && !(&victim_busy);
    end
  end

  assign victim_slot = victim_pointer;

  always_comb begin
    refetch_valid = 1'b0;
    refetch_slot  = '0;
    for (int k = 7; k >= 0; k--) begin
      if (slot_state[k] == SLOT_REFETCH) begin
        refetch_valid = 1'b1;
        refetch_slot  = 3'(k);
      end
    end
  end

  // Slot contents
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (allocate && free_index == 3'(k) && slot_state[k] == SLOT_IDLE) begin
        slot_set[k]   <= allocate_set;
        slot_tag[k]   <= allocate_tag;
        slot_owner[k] <= allocate_owner;
      end
      if (retag && retag_slot == 3'(k)) begin
        slot_way[k] <= retag_way;
      end
    end
  end

endmodule
