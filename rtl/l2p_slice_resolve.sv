// ============================================================================
// l2p_slice_resolve.sv : forwarding, entry correction and slot decisions
// ============================================================================

module l2p_slice_resolve #(
  parameter int WAYS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0]                       slice_id,

  // Resolve register
  input  l2p_slice_pkg::operation_word_t   resolve,
  input  logic                             resolve_hit,
  input  logic [31:0]                      resolve_entry,
  input  logic [WAYS-1:0][127:0]           resolve_rows,
  input  logic [WAYS-1:0]                  resolve_row_ways,
  input  logic [255:0]                     resolve_tag_row,
  input  logic [7:0]                       resolve_slot_match,
  input  logic                             resolve_same_as_ahead,
  input  logic                             resolve_victim_found,
  input  logic [WAYS-1:0]                  resolve_victim,
  input  l2p_slice_pkg::operation_t        issued_op,

  // Miss slots
  input  l2p_slice_pkg::slot_state_t [7:0] slot_state,
  input  logic [7:0][27:0]                 slot_tag,
  input  logic [7:0][3:0]                  slot_owner,
  input  logic [2:0]                       free_slot,
  output logic                             allocate,
  output logic                             retag,
  output logic [2:0]                       retag_way,
  output logic                             drop,
  output logic                             replayed,

  // Cache state
  input  logic [WAYS-1:0]                  set_valid,
  input  logic [WAYS-1:0]                  set_dirty,
  output logic [2:0]                       state_way,
  output logic                             evict,
  output logic                             mark_dirty,
  output logic                             mark_clean,
  output logic                             touch,

  // Hold lists
  input  logic [7:0]                       hold_free,
  output logic                             append,
  output logic [2:0]                       append_slot,
  output l2p_slice_pkg::hold_entry_t       append_entry,

  // Held updates
  input  logic                             held_free_any,
  input  logic [2:0]                       held_free_index,
  input  logic                             held_live,
  input  logic [31:0]                      held_codeword,
  output logic                             held_allocate,
  output logic                             held_cancel,
  output logic                             held_release,
  output logic [2:0]                       held_index,

  // Update queue head
  input  logic [3:0]                       update_ctrl,
  input  logic [35:0]                      update_segment,
  input  logic [3:0]                       update_entry,
  input  logic [31:0]                      update_codeword,
  output logic                             update_dequeue,

  // Write-back engine and flush scan
  input  logic                             write_back_idle,
  output logic                             write_back_claim,
  output logic                             write_back_flush,
  output logic [2:0]                       write_back_way,
  output logic [27:0]                      write_back_tag,
  output logic [3:0]                       write_back_owner,
  output logic                             write_back_store,
  output logic [127:0]                     write_back_data,
  output logic                             flush_advance,

  // Owner rewrite
  input  logic [3:0]                       rewrite_owner,
  input  logic [3:0]                       rewrite_bucket,
  output logic                             rewrite_done,

  // Map-out descriptor
  output logic                             enqueue,
  output l2p_slice_pkg::descriptor_t       enqueue_descriptor,

  // Pending writes
  output l2p_slice_pkg::row_write_t        update_row,
  input  logic                             update_row_written,
  output logic                             tag_write_valid,
  output logic [5:0]                       tag_write_set,
  output logic [255:0]                     tag_write_row,

  // Request stage register
  output logic                             request_valid,
  output l2p_slice_pkg::request_t          request,
  output logic                             request_phase
);

  import l2p_slice_pkg::*;

  operation_t op;
  lookup_t    lookup;

  assign op     = resolve.op;
  assign lookup = resolve.lookup;

  // ==========================================================================
  // Row forwarding
  // ==========================================================================

  // A read issued before an older row write reached the SRAM takes the
  // newest merged row: the pending update write first, then the row written
  // at the last edge. Reads are issued only when no row write is due in
  // their own cycle, so no older write can be missed.
  logic         written_valid;
  logic [10:0]  written_address;
  logic [127:0] written_data;
  logic         from_pending;
  logic         from_written;
  logic [127:0] read_row;
  logic [127:0] row;
  logic [31:0]  entry;

  // Row of the way that the hit or the operation names
  always_comb begin
    read_row = '0;
    for (int w = 0; w < WAYS; w++) begin
      read_row = read_row | ({128{resolve_row_ways[w]}} & resolve_rows[w]);
    end
  end

  assign from_pending = update_row.valid && update_row.way == resolve.way
                      && update_row.set == resolve.set && update_row.row == resolve.row;
  assign from_written = written_valid && written_address == {resolve.way, resolve.set, resolve.row};

  always_comb begin
    if (from_pending) begin
      row   = update_row.data;
      entry = update_row.data[32*lookup.entry[1:0] +: 32];
    end else if (from_written) begin
      row   = written_data;
      entry = written_data[32*lookup.entry[1:0] +: 32];
    end else begin
      row   = read_row;
      entry = resolve_entry;
    end
  end

  // ==========================================================================
  // Entry correction and segment number
  // ==========================================================================

  logic [25:0] corrected_ppa;
  logic [1:0]  corrected_status;
  logic [35:0] segment;

  l2p_secded_decode u_decode (
    .codeword (entry),
    .ppa      (corrected_ppa),
    .status   (corrected_status)
  );

  l2p_unhash u_unhash (
    .hash    ({slice_id, resolve.set, resolve.seg_tag}),
    .segment (segment)
  );

  // ==========================================================================
  // Open miss slots and cached state
  // ==========================================================================

  // A slot taken at the last edge holds the segment of the operation then
  // ahead of this one.
  logic       allocated;
  logic [2:0] allocated_slot;
  logic [7:0] slot_match;
  logic       match_any;
  logic [2:0] match_slot;
  logic       match_pending;
  logic       cached;

  // State of the way that the operation names
  logic way_valid;
  logic way_dirty;

  always_comb begin
    way_valid = 1'b0;
    way_dirty = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (resolve.way == 3'(w)) begin
        way_valid = set_valid[w];
        way_dirty = set_dirty[w];
      end
    end
  end

  always_comb begin
    match_slot = '0;
    for (int k = 0; k < 8; k++) begin
      if (allocated && allocated_slot == 3'(k)) begin
        slot_match[k] = resolve_same_as_ahead;
      end else begin
        slot_match[k] = resolve_slot_match[k] && slot_state[k] != SLOT_IDLE;
      end
      if (slot_match[k]) begin
        match_slot = 3'(k);
      end
    end
    match_any     = |slot_match;
    match_pending = match_any && slot_state[match_slot] != SLOT_REPLAY;
    cached        = resolve_hit && way_valid && !match_any;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_slot <= free_slot;
  end

  // Hold space for an UPDATE, after the lookup behind it has its entry
  logic hold_room;

  assign hold_room = held_free_any && hold_free > 8'(issued_op == OP_LOOKUP);

  // ==========================================================================
  // Victim
  // ==========================================================================

  logic [2:0] victim;
  logic       victim_found;
  logic       victim_dirty;

  always_comb begin
    victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (resolve_victim[w]) begin
        victim = 3'(w);
      end
    end
    victim_found = resolve_victim_found && write_back_idle;
    victim_dirty = |(resolve_victim & set_valid & set_dirty);
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic [31:0]  codeword;
  logic [127:0] merged_row;
  logic [255:0] new_tag_row;
  logic         load_update_row;
  logic         load_tag_row;
  logic         request_now;

  assign codeword   = op == OP_REPLAY_UPDATE ? held_codeword : update_codeword;
  assign held_index = resolve.buffer;
  assign retag_way  = victim;

  // Lanes are picked by compare rather than by a variable part-select, which
  // one reading of the RTL turns into a shift by a negative amount.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_row[32*lane +: 32] = lookup.entry[1:0] == 2'(lane) ? codeword : row[32*lane +: 32];
    end
  end

  always_comb begin
    allocate           = 1'b0;
    retag              = 1'b0;
    drop               = 1'b0;
    replayed           = 1'b0;
    state_way          = resolve.way;
    evict              = 1'b0;
    mark_dirty         = 1'b0;
    mark_clean         = 1'b0;
    touch              = 1'b0;
    append             = 1'b0;
    append_slot        = match_slot;
    append_entry       = '{is_update: 1'b0, buffer: held_free_index, lookup: lookup};
    held_allocate      = 1'b0;
    held_cancel        = 1'b0;
    held_release       = 1'b0;
    update_dequeue     = 1'b0;
    write_back_claim   = 1'b0;
    write_back_flush   = 1'b0;
    write_back_way     = resolve.way;
    write_back_store   = 1'b0;
    flush_advance      = 1'b0;
    rewrite_done       = 1'b0;
    enqueue            = 1'b0;
    enqueue_descriptor = '0;
    load_update_row    = 1'b0;
    load_tag_row       = 1'b0;
    new_tag_row        = resolve_tag_row;
    request_now        = 1'b0;

    unique case (op)

      // New lookup: held behind an open slot, a hit, or a new miss
      OP_LOOKUP: begin
        if (match_any) begin
          append = 1'b1;
        end else if (cached) begin
          request_now = 1'b1;
          touch       = 1'b1;
        end else begin
          allocate    = 1'b1;
          append      = 1'b1;
          append_slot = free_slot;
        end
      end

      OP_REPLAY_LOOKUP: begin
        request_now = 1'b1;
        replayed    = 1'b1;
      end

      // UPDATE after its read. One that meets a replaying segment with no
      // hold space stays at the queue head and is tried again, since the
      // replay frees space without waiting for any fill.
      OP_UPDATE: begin
        if (match_any && hold_room) begin
          append         = 1'b1;
          append_entry   = '{is_update: 1'b1, buffer: held_free_index, lookup: lookup};
          held_allocate  = 1'b1;
          update_dequeue = 1'b1;
        end else if (match_pending) begin
          held_cancel    = 1'b1;
          drop           = 1'b1;
          enqueue        = 1'b1;
          update_dequeue = 1'b1;
        end else if (cached) begin
          load_update_row = 1'b1;
          mark_dirty      = 1'b1;
          update_dequeue  = 1'b1;
        end else if (!match_any) begin
          enqueue        = 1'b1;
          update_dequeue = 1'b1;
        end
        enqueue_descriptor = '{kind:    DESC_WRITE_THROUGH,
                               with_wb: 1'b0,
                               slot:    '0,
                               dest:    update_ctrl,
                               payload: {update_codeword[25:0], update_entry, update_segment}};
      end

      OP_REPLAY_UPDATE: begin
        load_update_row = held_live;
        mark_dirty      = held_live;
        held_release    = 1'b1;
        replayed        = 1'b1;
      end

      // Victim for a waiting slot
      OP_RETAG: begin
        if (victim_found) begin
          retag        = 1'b1;
          state_way    = victim;
          evict        = 1'b1;
          load_tag_row = 1'b1;
          for (int w = 0; w < WAYS; w++) begin
            if (resolve_victim[w]) begin
              new_tag_row[32*w +: 32] = {slot_owner[resolve.slot], slot_tag[resolve.slot]};
            end
          end
          enqueue          = 1'b1;
          write_back_claim = victim_dirty;
          write_back_way   = victim;
        end
        enqueue_descriptor = '{kind:    DESC_FETCH,
                               with_wb: victim_dirty,
                               slot:    resolve.slot,
                               dest:    '0,
                               payload: '0};
      end

      OP_WB_READ: begin
        write_back_store = 1'b1;
      end

      OP_FLUSH_TAG: begin
        flush_advance = write_back_idle;
        if (write_back_idle && way_valid && way_dirty) begin
          write_back_claim = 1'b1;
          write_back_flush = 1'b1;
          mark_clean       = 1'b1;
          enqueue          = 1'b1;
        end
        enqueue_descriptor = '{kind:    DESC_FLUSH_WB,
                               with_wb: 1'b1,
                               slot:    '0,
                               dest:    '0,
                               payload: '0};
      end

      OP_OWNER_REWRITE: begin
        load_tag_row = 1'b1;
        rewrite_done = 1'b1;
        for (int w = 0; w < WAYS; w++) begin
          if (set_valid[w] && resolve_tag_row[32*w + 24 +: 4] == rewrite_bucket) begin
            new_tag_row[32*w + 28 +: 4] = rewrite_owner;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Victim fields for the write-back engine
  always_comb begin
    write_back_tag   = '0;
    write_back_owner = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (write_back_way == 3'(w)) begin
        write_back_tag   = resolve_tag_row[32*w +: 28];
        write_back_owner = resolve_tag_row[32*w + 28 +: 4];
      end
    end
  end

  assign write_back_data = row;

  // ==========================================================================
  // Update row write register
  // ==========================================================================

  logic update_row_clock;

  l2p_clock_gate u_update_row_gate (
    .clk     (clk),
    .enable  (load_update_row),
    .scan_en (scan_en),
    .gclk    (update_row_clock)
  );

  logic         update_row_valid;
  logic [2:0]   update_row_way;
  logic [5:0]   update_row_set;
  logic [1:0]   update_row_index;
  logic [127:0] update_row_data;

  always_ff @(posedge update_row_clock) begin
    update_row_way   <= resolve.way;
    update_row_set   <= resolve.set;
    update_row_index <= resolve.row;
    update_row_data  <= merged_row;
  end

  assign update_row = '{valid: update_row_valid, way: update_row_way, set: update_row_set,
                        row: update_row_index, data: update_row_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      update_row_valid <= 1'b0;
      written_valid    <= 1'b0;
    end else begin
      update_row_valid <= load_update_row || (update_row_valid && !update_row_written);
      written_valid    <= update_row_written;
    end
  end

  // Row written at the last edge, for reads issued before it
  always_ff @(posedge clk) begin
    if (update_row_written) begin
      written_address <= {update_row_way, update_row_set, update_row_index};
      written_data    <= update_row_data;
    end
  end

  // ==========================================================================
  // Tag row write register
  // ==========================================================================

  logic tag_write_clock;

  l2p_clock_gate u_tag_write_gate (
    .clk     (clk),
    .enable  (load_tag_row),
    .scan_en (scan_en),
    .gclk    (tag_write_clock)
  );

  always_ff @(posedge tag_write_clock) begin
    tag_write_set <= resolve.set;
    tag_write_row <= new_tag_row;
  end

  // The tag write always takes the next cycle, and no tag rewrite is issued
  // while another is in flight, so tag rows need no forwarding.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_valid <= 1'b0;
    end else begin
      tag_write_valid <= load_tag_row;
    end
  end

  // ==========================================================================
  // Request stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_now;
    end
  end

  always_ff @(posedge clk) begin
    request.dest   <= lookup.owner;
    request.opcode <= lookup.opcode;
    request.tag    <= lookup.tag;
    request.lba    <= {segment, lookup.entry};
    request.status <= corrected_status;
    request.ppa    <= corrected_ppa;
    request_phase  <= lookup.phase;
  end

endmodule
