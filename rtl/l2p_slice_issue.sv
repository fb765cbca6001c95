// ============================================================================
// l2p_slice_issue.sv : SRAM slot arbiter and read issue
// ============================================================================

module l2p_slice_issue #(
  parameter int WAYS = 8
) (
  input  logic                            clk,
  input  logic                            reset,

  // Operation in each later stage
  output l2p_slice_pkg::operation_word_t  issued,
  output logic [WAYS-1:0]                 issued_valid,
  output logic [5:0]                      issue_set,
  input  logic [WAYS-1:0]                 issue_valid,
  input  l2p_slice_pkg::operation_t       resolve_op,
  input  logic                            request_stage_valid,
  input  logic [2:0]                      request_queue_count,

  // Lookup queue
  input  logic                            lookup_valid,
  input  logic [33:0]                     lookup_hash,
  input  l2p_slice_pkg::lookup_t          lookup,
  output logic                            lookup_take,

  // Update queue
  input  logic                            update_valid,
  input  logic [33:0]                     update_hash,
  input  logic [3:0]                      update_entry,
  input  logic [3:0]                      update_queued,
  input  logic [3:0][35:0]                update_queued_row,
  input  logic [3:0]                      write_through_count,

  // Replay buffer
  input  logic                            replay_valid,
  input  logic [2:0]                      replay_slot,
  input  l2p_slice_pkg::hold_entry_t      replay_entry,
  output logic                            replay_take,

  // Miss slots
  input  logic [7:0][5:0]                 slot_set,
  input  logic [7:0][27:0]                slot_tag,
  input  logic [7:0][2:0]                 slot_way,
  input  logic [3:0]                      free_slots,
  input  logic                            victim_valid,
  input  logic [2:0]                      victim_slot,

  // Hold entries
  input  logic [7:0]                      hold_free,
  input  logic                            pop_blocked,

  // Write-back engine and flush scan
  input  logic                            write_back_idle,
  input  logic                            write_back_read_valid,
  input  logic [5:0]                      write_back_set,
  input  logic [2:0]                      write_back_way,
  input  logic [1:0]                      write_back_row,
  output logic                            write_back_read_take,
  input  logic                            flush_valid,
  input  logic [5:0]                      flush_set,
  input  logic [2:0]                      flush_way,
  output logic                            flush_take,

  // Owner rewrite
  input  logic                            rewrite_valid,
  input  logic [5:0]                      rewrite_set,
  output logic                            rewrite_take,

  // Pending writes
  input  l2p_slice_pkg::row_write_t       fill_row,
  input  l2p_slice_pkg::row_write_t       update_row,
  output logic                            update_row_written,
  input  logic                            tag_write_valid,
  input  logic [5:0]                      tag_write_set,
  input  logic [255:0]                    tag_write_row,

  // Data SRAMs
  output logic [WAYS-1:0]                 data_ce,
  output logic [WAYS-1:0]                 data_we,
  output logic [7:0]                      data_addr,
  output logic [127:0]                    data_wdata,

  // Tag SRAM
  output logic                            tag_ce,
  output logic                            tag_we,
  output logic [5:0]                      tag_addr,
  output logic [255:0]                    tag_wdata
);

  import l2p_slice_pkg::*;

  // ==========================================================================
  // Operation classes
  // ==========================================================================

  function automatic logic is_writer(input operation_t op);
    return op == OP_UPDATE || op == OP_REPLAY_UPDATE;
  endfunction

  function automatic logic is_tag_rewrite(input operation_t op);
    return op == OP_RETAG || op == OP_FLUSH_TAG || op == OP_OWNER_REWRITE;
  endfunction

  function automatic logic is_request(input operation_t op);
    return op == OP_LOOKUP || op == OP_REPLAY_LOOKUP;
  endfunction

  // ==========================================================================
  // Resources and reservations
  // ==========================================================================

  logic       data_free;
  logic       tag_free;
  logic       writer_in_flight;
  logic       tag_rewrite_in_flight;
  logic [1:0] lookups_in_flight;
  logic [3:0] requests_owed;
  logic       request_room;
  logic       hold_room;
  logic       slot_room;

  assign tag_free              = !tag_write_valid;
  assign writer_in_flight      = is_writer(issued.op) || is_writer(resolve_op);
  assign tag_rewrite_in_flight = is_tag_rewrite(issued.op) || is_tag_rewrite(resolve_op);
  assign lookups_in_flight     = 2'(issued.op == OP_LOOKUP) + 2'(resolve_op == OP_LOOKUP);
  assign requests_owed         = 4'(is_request(issued.op)) + 4'(is_request(resolve_op))
                               + 4'(request_stage_valid) + 4'(request_queue_count);

  // A lookup may be held or may miss, so it needs a hold entry and a free
  // slot for itself and each lookup ahead of it. One hold entry stays back
  // for an UPDATE that must be held.
  assign request_room = requests_owed <= 4'd3;
  assign hold_room    = hold_free >= 8'(lookups_in_flight) + 8'd2;
  assign slot_room    = free_slots >= 4'(lookups_in_flight) + 4'd1;

  // Waiting slot whose set has a free way
  logic [5:0] victim_set;

  assign victim_set = slot_set[victim_slot];

  // ==========================================================================
  // UPDATE slots
  // ==========================================================================

  // An UPDATE and its row write give way to new lookups for up to
  // UPDATE_WAIT cycles, so that a sequential run into this slice loses no
  // request slot. Whole-row forwarding from the update row register covers
  // every read issued while the write waits. A lookup of a row that a queued
  // UPDATE names never passes it, so the UPDATE stays visible to it.
  localparam int UPDATE_WAIT = 12;

  logic       conflict;
  logic       lookup_ready;
  logic       other_wants;
  logic       update_urgent;
  logic       write_urgent;
  logic       write_now;
  logic [4:0] update_age;
  logic [4:0] write_age;

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (update_queued[i] && update_queued_row[i] == {lookup_hash, lookup.entry[3:2]}) begin
        conflict = 1'b1;
      end
    end
  end

  assign lookup_ready = lookup_valid && tag_free && request_room && hold_room && slot_room
                      && !pop_blocked && !conflict;

  assign update_urgent = update_age == 5'(UPDATE_WAIT);

  // Any other user of the data port or of the update row register, and a
  // victim choice that could hand the written way to a fill, take the
  // write first.
  assign other_wants = replay_valid || victim_valid || write_back_read_valid || flush_valid
                     || rewrite_valid || (update_valid && (update_urgent || conflict))
                     || tag_rewrite_in_flight;

  assign write_urgent = write_age == 5'(UPDATE_WAIT) || other_wants || !lookup_ready;
  assign write_now    = update_row.valid && !fill_row.valid && write_urgent;
  assign data_free    = !fill_row.valid && !write_now;

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic grant_replay;
  logic grant_retag;
  logic grant_update;
  logic update_ok;
  logic grant_write_back;
  logic grant_flush;
  logic grant_rewrite;
  logic grant_lookup;
  logic replay_ok;

  // One update row register, so a writer waits for the last row's write
  assign replay_ok = replay_entry.is_update
                   ? (data_free && !writer_in_flight && !update_row.valid)
                   : (data_free && request_room);
  assign update_ok = update_valid && tag_free && data_free && !writer_in_flight
                   && !update_row.valid && write_through_count <= 4'd2;

  always_comb begin
    grant_replay     = 1'b0;
    grant_retag      = 1'b0;
    grant_update     = 1'b0;
    grant_write_back = 1'b0;
    grant_flush      = 1'b0;
    grant_rewrite    = 1'b0;
    grant_lookup     = 1'b0;
    if (replay_valid && replay_ok) begin
      grant_replay = 1'b1;
    end else if (victim_valid && tag_free && !tag_rewrite_in_flight && write_back_idle
                 && !update_row.valid) begin
      grant_retag = 1'b1;
    end else if (update_ok && (update_urgent || conflict)) begin
      grant_update = 1'b1;
    end else if (write_back_read_valid && data_free) begin
      grant_write_back = 1'b1;
    end else if (flush_valid && tag_free && !tag_rewrite_in_flight && write_back_idle) begin
      grant_flush = 1'b1;
    end else if (rewrite_valid && tag_free && !tag_rewrite_in_flight) begin
      grant_rewrite = 1'b1;
    end else if (lookup_ready && data_free) begin
      grant_lookup = 1'b1;
    end else if (update_ok) begin
      grant_update = 1'b1;
    end
  end

  // The UPDATE age runs while the queue holds any UPDATE, so once the oldest
  // has waited UPDATE_WAIT cycles the queue drains ahead of lookups.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_age <= '0;
      write_age  <= '0;
    end else begin
      if (!update_valid) begin
        update_age <= '0;
      end else if (!update_urgent) begin
        update_age <= update_age + 5'd1;
      end
      if (!update_row.valid || write_now) begin
        write_age <= '0;
      end else if (write_age != 5'(UPDATE_WAIT)) begin
        write_age <= write_age + 5'd1;
      end
    end
  end

  assign lookup_take          = grant_lookup;
  assign replay_take          = grant_replay;
  assign write_back_read_take = grant_write_back;
  assign flush_take           = grant_flush;
  assign rewrite_take         = grant_rewrite;

  // ==========================================================================
  // Operation word
  // ==========================================================================

  operation_word_t next;

  always_comb begin
    next    = '0;
    next.op = OP_NONE;
    if (grant_replay) begin
      next.op      = replay_entry.is_update ? OP_REPLAY_UPDATE : OP_REPLAY_LOOKUP;
      next.set     = slot_set[replay_slot];
      next.seg_tag = slot_tag[replay_slot];
      next.row     = replay_entry.lookup.entry[3:2];
      next.way     = slot_way[replay_slot];
      next.slot    = replay_slot;
      next.buffer  = replay_entry.buffer;
      next.lookup  = replay_entry.lookup;
    end else if (grant_retag) begin
      next.op      = OP_RETAG;
      next.set     = victim_set;
      next.seg_tag = slot_tag[victim_slot];
      next.slot    = victim_slot;
    end else if (grant_update) begin
      next.op           = OP_UPDATE;
      next.set          = update_hash[33:28];
      next.seg_tag      = update_hash[27:0];
      next.row          = update_entry[3:2];
      next.lookup.entry = update_entry;
    end else if (grant_write_back) begin
      next.op      = OP_WB_READ;
      next.set     = write_back_set;
      next.row     = write_back_row;
      next.way     = write_back_way;
    end else if (grant_flush) begin
      next.op      = OP_FLUSH_TAG;
      next.set     = flush_set;
      next.way     = flush_way;
    end else if (grant_rewrite) begin
      next.op      = OP_OWNER_REWRITE;
      next.set     = rewrite_set;
    end else if (grant_lookup) begin
      next.op      = OP_LOOKUP;
      next.set     = lookup_hash[33:28];
      next.seg_tag = lookup_hash[27:0];
      next.row     = lookup.entry[3:2];
      next.lookup  = lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued.op <= OP_NONE;
    end else begin
      issued.op <= next.op;
    end
  end

  // Valid ways of the set for the tag compare, taken at issue to keep the
  // set decode out of the compare stage. A way that changes in the two
  // edges after this is checked again in the resolve stage.
  assign issue_set = next.set;

  always_ff @(posedge clk) begin
    issued_valid   <= issue_valid;
    issued.set     <= next.set;
    issued.seg_tag <= next.seg_tag;
    issued.row     <= next.row;
    issued.way     <= next.way;
    issued.slot    <= next.slot;
    issued.buffer  <= next.buffer;
    issued.lookup  <= next.lookup;
  end

  // ==========================================================================
  // Data SRAM access
  // ==========================================================================

  logic read_all_ways;
  logic read_one_way;

  assign read_all_ways      = next.op == OP_LOOKUP || next.op == OP_UPDATE;
  assign read_one_way       = next.op == OP_REPLAY_LOOKUP || next.op == OP_REPLAY_UPDATE
                            || next.op == OP_WB_READ;
  assign update_row_written = write_now;

  always_comb begin
    data_ce    = '0;
    data_we    = '0;
    data_addr  = {next.set, next.row};
    data_wdata = update_row.data;
    for (int w = 0; w < WAYS; w++) begin
      if (fill_row.valid) begin
        data_ce[w] = fill_row.way == 3'(w);
        data_we[w] = fill_row.way == 3'(w);
      end else if (write_now) begin
        data_ce[w] = update_row.way == 3'(w);
        data_we[w] = update_row.way == 3'(w);
      end else if (read_all_ways) begin
        data_ce[w] = 1'b1;
      end else if (read_one_way) begin
        data_ce[w] = next.way == 3'(w);
      end
    end
    if (fill_row.valid) begin
      data_addr  = {fill_row.set, fill_row.row};
      data_wdata = fill_row.data;
    end else if (write_now) begin
      data_addr  = {update_row.set, update_row.row};
    end
  end

  // ==========================================================================
  // Tag SRAM access
  // ==========================================================================

  logic tag_read;

  assign tag_read = next.op == OP_LOOKUP || next.op == OP_UPDATE || is_tag_rewrite(next.op);

  assign tag_ce    = tag_write_valid || tag_read;
  assign tag_we    = tag_write_valid;
  assign tag_addr  = tag_write_valid ? tag_write_set : next.set;
  assign tag_wdata = tag_write_row;

endmodule
