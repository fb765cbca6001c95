// ============================================================================
// l2p_slice.sv : map cache slice partition
// ============================================================================

module l2p_slice #(
  parameter int WAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  // Lookups
  input  logic         lk_valid,
  input  logic [62:0]  lk_data,
  input  logic [3:0]   lk_owner,
  output logic         lk_credit,

  // Owner rewrite and flush
  input  logic         adv_valid,
  input  logic [13:0]  adv_data,
  output logic         adv_done,
  input  logic         flush_start,
  output logic         flush_busy,

  // Requests
  output logic         rq_valid,
  output logic [95:0]  rq_data,
  output logic         rq_phase,
  input  logic         rq_credit,

  // Map in
  input  logic         mi_valid,
  input  logic [143:0] mi_data,
  input  logic [33:0]  mi_hash,
  output logic         mi_credit,

  // Map out
  output logic         mo_valid,
  output logic [143:0] mo_data,
  output logic         mo_last,
  input  logic         mo_credit,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import l2p_slice_pkg::*;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Lookup queue
  logic                   lookup_valid;
  logic [33:0]            lookup_hash;
  lookup_t                lookup;
  logic                   lookup_take;

  // Map in
  logic                   fill_valid;
  logic [2:0]             fill_slot;
  logic                   fill_seq;
  logic [1:0]             fill_beat;
  logic [127:0]           fill_data;
  logic                   update_valid;
  update_t                update_head;
  logic                   update_dequeue;
  logic [3:0]             update_queued;
  logic [3:0][35:0]       update_queued_row;

  // Pipeline
  operation_word_t        issued;
  operation_word_t        resolve;
  logic                   resolve_hit;
  logic [31:0]            resolve_entry;
  logic [WAYS-1:0][127:0] resolve_rows;
  logic [WAYS-1:0]        resolve_row_ways;
  logic [255:0]           resolve_tag_row;
  logic [7:0]             resolve_slot_match;
  logic                   resolve_same_as_ahead;
  logic                   resolve_victim_found;
  logic [WAYS-1:0]        resolve_victim;
  logic                   request_valid;
  request_t               request;
  logic                   request_phase;
  logic [2:0]             request_queue_count;

  // Miss slots
  slot_state_t [7:0]      slot_state;
  logic [7:0][5:0]        slot_set;
  logic [7:0][27:0]       slot_tag;
  logic [7:0][2:0]        slot_way;
  logic [7:0][3:0]        slot_owner;
  logic [7:0]             slot_seq;
  logic [3:0]             free_slots;
  logic [2:0]             free_slot;
  logic                   victim_valid;
  logic [2:0]             victim_slot;
  logic                   refetch_valid;
  logic [2:0]             refetch_slot;
  logic                   refetch_queued;
  logic                   allocate;
  logic                   retag;
  logic [2:0]             retag_way;
  logic                   drop;
  logic                   replayed;
  logic                   fetch_sent;
  logic [2:0]             fetch_sent_slot;
  row_write_t             fill_row;
  logic                   fill_done;
  logic [5:0]             fill_done_set;
  logic [2:0]             fill_done_way;

  // Hold lists
  logic                   append;
  logic [2:0]             append_slot;
  hold_entry_t            append_entry;
  logic [7:0]             hold_free;
  logic [7:0]             list_empty;
  logic [7:0]             replay_ready;
  logic                   pop;
  logic [2:0]             pop_slot;
  logic                   pop_blocked;
  logic                   replay_valid;
  logic [2:0]             replay_slot;
  hold_entry_t            replay_entry;
  logic                   replay_take;

  // Held updates
  logic                   held_free_any;
  logic [2:0]             held_free_index;
  logic                   held_allocate;
  logic                   held_cancel;
  logic                   held_release;
  logic [2:0]             held_index;
  logic                   held_live;
  logic [31:0]            held_codeword;

  // Cache state
  logic [WAYS-1:0]        issued_valid;
  logic [5:0]             issue_set;
  logic [WAYS-1:0]        issue_valid;
  logic [6:0]             read_plru;
  logic [WAYS-1:0]        set_valid;
  logic [WAYS-1:0]        set_dirty;
  logic [2:0]             state_way;
  logic                   evict;
  logic                   mark_dirty;
  logic                   mark_clean;
  logic                   touch;
  logic [5:0]             scan_set;
  logic [WAYS-1:0]        scan_dirty;

  // Write-back engine and flush
  logic                   write_back_idle;
  logic                   write_back_claim;
  logic                   write_back_flush;
  logic [2:0]             write_back_way;
  logic [27:0]            write_back_tag;
  logic [3:0]             write_back_owner;
  logic                   write_back_store;
  logic [127:0]           write_back_data;
  logic                   write_back_read_valid;
  logic [5:0]             write_back_set;
  logic [2:0]             write_back_read_way;
  logic [1:0]             write_back_row;
  logic                   write_back_read_take;
  logic                   write_back_ready;
  logic [27:0]            victim_tag;
  logic [3:0]             victim_owner;
  logic [3:0][127:0]      write_back_rows;
  logic                   write_back_sent;
  logic                   flush_valid;
  logic [2:0]             flush_way;
  logic                   flush_take;
  logic                   flush_advance;
  logic                   flush_running;

  // Owner rewrite
  logic                   rewrite_valid;
  logic [5:0]             rewrite_set;
  logic [3:0]             rewrite_owner;
  logic [3:0]             rewrite_bucket;
  logic                   rewrite_take;
  logic                   rewrite_done;

  // Map out
  logic                   enqueue;
  descriptor_t            enqueue_descriptor;
  logic [3:0]             write_through_count;
  logic [3:0]             map_out_count;
  logic                   map_out_dequeue;

  // Pending writes
  row_write_t             update_row;
  logic                   update_row_written;
  logic                   tag_write_valid;
  logic [5:0]             tag_write_set;
  logic [255:0]           tag_write_row;

  // SRAM pins
  logic [WAYS-1:0]        data_ce;
  logic [WAYS-1:0]        data_we;
  logic [7:0]             data_addr;
  logic [127:0]           data_wdata;
  logic [WAYS-1:0][127:0] data_rdata;
  logic                   tag_ce;
  logic                   tag_we;
  logic [5:0]             tag_addr;
  logic [255:0]           tag_wdata;
  logic [255:0]           tag_rdata;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  l2p_slice_lookup_queue u_lookup_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lk_valid    (lk_valid),
    .lk_data     (lk_data),
    .lk_owner    (lk_owner),
    .lk_credit   (lk_credit),
    .head_valid  (lookup_valid),
    .head_hash   (lookup_hash),
    .head_lookup (lookup),
    .head_take   (lookup_take)
  );

  l2p_slice_map_in u_map_in (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .mi_valid       (mi_valid),
    .mi_data        (mi_data),
    .mi_hash        (mi_hash),
    .mi_credit      (mi_credit),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_seq       (fill_seq),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .update_valid   (update_valid),
    .update_head    (update_head),
    .update_dequeue (update_dequeue),
    .queued         (update_queued),
    .queued_row     (update_queued_row)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  l2p_slice_issue #(.WAYS(WAYS)) u_issue (
    .clk                   (clk),
    .reset                 (reset),
    .issued                (issued),
    .issued_valid          (issued_valid),
    .issue_set             (issue_set),
    .issue_valid           (issue_valid),
    .resolve_op            (resolve.op),
    .request_stage_valid   (request_valid),
    .request_queue_count   (request_queue_count),
    .lookup_valid          (lookup_valid),
    .lookup_hash           (lookup_hash),
    .lookup                (lookup),
    .lookup_take           (lookup_take),
    .update_valid          (update_valid),
    .update_hash           (update_head.hash),
    .update_entry          (update_head.entry),
    .update_queued         (update_queued),
    .update_queued_row     (update_queued_row),
    .write_through_count   (write_through_count),
    .replay_valid          (replay_valid),
    .replay_slot           (replay_slot),
    .replay_entry          (replay_entry),
    .replay_take           (replay_take),
    .slot_set              (slot_set),
    .slot_tag              (slot_tag),
    .slot_way              (slot_way),
    .free_slots            (free_slots),
    .victim_valid          (victim_valid),
    .victim_slot           (victim_slot),
    .hold_free             (hold_free),
    .pop_blocked           (pop_blocked),
    .write_back_idle       (write_back_idle),
    .write_back_read_valid (write_back_read_valid),
    .write_back_set        (write_back_set),
    .write_back_way        (write_back_read_way),
    .write_back_row        (write_back_row),
    .write_back_read_take  (write_back_read_take),
    .flush_valid           (flush_valid),
    .flush_set             (scan_set),
    .flush_way             (flush_way),
    .flush_take            (flush_take),
    .rewrite_valid         (rewrite_valid),
    .rewrite_set           (rewrite_set),
    .rewrite_take          (rewrite_take),
    .fill_row              (fill_row),
    .update_row            (update_row),
    .update_row_written    (update_row_written),
    .tag_write_valid       (tag_write_valid),
    .tag_write_set         (tag_write_set),
    .tag_write_row         (tag_write_row),
    .data_ce               (data_ce),
    .data_we               (data_we),
    .data_addr             (data_addr),
    .data_wdata            (data_wdata),
    .tag_ce                (tag_ce),
    .tag_we                (tag_we),
    .tag_addr              (tag_addr),
    .tag_wdata             (tag_wdata)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    l2p_ram_256x128 u_data_ram (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[w])
    );
  end

  l2p_ram_64x256 u_tag_ram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  l2p_slice_read #(.WAYS(WAYS)) u_read (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .issued                (issued),
    .data_rdata            (data_rdata),
    .tag_rdata             (tag_rdata),
    .set_valid             (issued_valid),
    .set_plru              (read_plru),
    .slot_state            (slot_state),
    .slot_set              (slot_set),
    .slot_tag              (slot_tag),
    .slot_way              (slot_way),
    .write_back_idle       (write_back_idle),
    .resolve               (resolve),
    .resolve_hit           (resolve_hit),
    .resolve_entry         (resolve_entry),
    .resolve_rows          (resolve_rows),
    .resolve_row_ways      (resolve_row_ways),
    .resolve_tag_row       (resolve_tag_row),
    .resolve_slot_match    (resolve_slot_match),
    .resolve_same_as_ahead (resolve_same_as_ahead),
    .resolve_victim_found  (resolve_victim_found),
    .resolve_victim        (resolve_victim)
  );

  l2p_slice_resolve #(.WAYS(WAYS)) u_resolve (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .slice_id              (slice_id),
    .resolve               (resolve),
    .resolve_hit           (resolve_hit),
    .resolve_entry         (resolve_entry),
    .resolve_rows          (resolve_rows),
    .resolve_row_ways      (resolve_row_ways),
    .resolve_tag_row       (resolve_tag_row),
    .resolve_slot_match    (resolve_slot_match),
    .resolve_same_as_ahead (resolve_same_as_ahead),
    .resolve_victim_found  (resolve_victim_found),
    .resolve_victim        (resolve_victim),
    .issued_op             (issued.op),
    .slot_state            (slot_state),
    .slot_tag              (slot_tag),
    .slot_owner            (slot_owner),
    .free_slot             (free_slot),
    .allocate              (allocate),
    .retag                 (retag),
    .retag_way             (retag_way),
    .drop                  (drop),
    .replayed              (replayed),
    .set_valid             (set_valid),
    .set_dirty             (set_dirty),
    .state_way             (state_way),
    .evict                 (evict),
    .mark_dirty            (mark_dirty),
    .mark_clean            (mark_clean),
    .touch                 (touch),
    .hold_free             (hold_free),
    .append                (append),
    .append_slot           (append_slot),
    .append_entry          (append_entry),
    .held_free_any         (held_free_any),
    .held_free_index       (held_free_index),
    .held_live             (held_live),
    .held_codeword         (held_codeword),
    .held_allocate         (held_allocate),
    .held_cancel           (held_cancel),
    .held_release          (held_release),
    .held_index            (held_index),
    .update_ctrl           (update_head.ctrl),
    .update_segment        (update_head.segment),
    .update_entry          (update_head.entry),
    .update_codeword       (update_head.codeword),
    .update_dequeue        (update_dequeue),
    .write_back_idle       (write_back_idle),
    .write_back_claim      (write_back_claim),
    .write_back_flush      (write_back_flush),
    .write_back_way        (write_back_way),
    .write_back_tag        (write_back_tag),
    .write_back_owner      (write_back_owner),
    .write_back_store      (write_back_store),
    .write_back_data       (write_back_data),
    .flush_advance         (flush_advance),
    .rewrite_owner         (rewrite_owner),
    .rewrite_bucket        (rewrite_bucket),
    .rewrite_done          (rewrite_done),
    .enqueue               (enqueue),
    .enqueue_descriptor    (enqueue_descriptor),
    .update_row            (update_row),
    .update_row_written    (update_row_written),
    .tag_write_valid       (tag_write_valid),
    .tag_write_set         (tag_write_set),
    .tag_write_row         (tag_write_row),
    .request_valid         (request_valid),
    .request               (request),
    .request_phase         (request_phase)
  );

  // ==========================================================================
  // Slot, list and cache state
  // ==========================================================================

  l2p_slice_miss_slots #(.WAYS(WAYS)) u_miss_slots (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .slot_state      (slot_state),
    .slot_set        (slot_set),
    .slot_tag        (slot_tag),
    .slot_way        (slot_way),
    .slot_owner      (slot_owner),
    .slot_seq        (slot_seq),
    .free_count      (free_slots),
    .free_index      (free_slot),
    .victim_valid    (victim_valid),
    .victim_slot     (victim_slot),
    .refetch_valid   (refetch_valid),
    .refetch_slot    (refetch_slot),
    .refetch_queued  (refetch_queued),
    .allocate        (allocate),
    .allocate_set    (resolve.set),
    .allocate_tag    (resolve.seg_tag),
    .allocate_owner  (resolve.lookup.owner),
    .retag           (retag),
    .retag_slot      (resolve.slot),
    .retag_way       (retag_way),
    .drop            (drop),
    .drop_slot       (append_slot),
    .replayed        (replayed),
    .replayed_slot   (resolve.slot),
    .fetch_sent      (fetch_sent),
    .fetch_sent_slot (fetch_sent_slot),
    .pop             (pop),
    .pop_slot        (pop_slot),
    .append          (append),
    .append_slot     (append_slot),
    .list_empty      (list_empty),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_seq        (fill_seq),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_row        (fill_row),
    .fill_done       (fill_done),
    .fill_done_set   (fill_done_set),
    .fill_done_way   (fill_done_way)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      replay_ready[k] = slot_state[k] == SLOT_REPLAY;
    end
  end

  l2p_slice_hold_lists u_hold_lists (
    .clk          (clk),
    .reset        (reset),
    .append       (append),
    .append_slot  (append_slot),
    .append_entry (append_entry),
    .free_count   (hold_free),
    .list_empty   (list_empty),
    .replay_ready (replay_ready),
    .pop          (pop),
    .pop_slot     (pop_slot),
    .pop_blocked  (pop_blocked),
    .replay_valid (replay_valid),
    .replay_slot  (replay_slot),
    .replay_entry (replay_entry),
    .replay_take  (replay_take)
  );

  l2p_slice_held_updates u_held_updates (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .free_any          (held_free_any),
    .free_index        (held_free_index),
    .allocate          (held_allocate),
    .allocate_slot     (append_slot),
    .allocate_entry    (update_head.entry),
    .allocate_codeword (update_head.codeword),
    .cancel            (held_cancel),
    .cancel_slot       (append_slot),
    .cancel_entry      (update_head.entry),
    .read_index        (held_index),
    .read_live         (held_live),
    .read_codeword     (held_codeword),
    .release_entry     (held_release),
    .release_index     (held_index)
  );

  l2p_slice_cache_state #(.WAYS(WAYS)) u_cache_state (
    .clk           (clk),
    .reset         (reset),
    .read_set      (issued.set),
    .issue_set     (issue_set),
    .issue_valid   (issue_valid),
    .read_plru     (read_plru),
    .resolve_set   (resolve.set),
    .resolve_valid (set_valid),
    .resolve_dirty (set_dirty),
    .resolve_way   (state_way),
    .evict         (evict),
    .mark_dirty    (mark_dirty),
    .mark_clean    (mark_clean),
    .touch         (touch),
    .scan_set      (scan_set),
    .scan_dirty    (scan_dirty),
    .fill_done     (fill_done),
    .fill_set      (fill_done_set),
    .fill_way      (fill_done_way)
  );

  // ==========================================================================
  // Write-back, flush and owner rewrite
  // ==========================================================================

  l2p_slice_write_back #(.WAYS(WAYS)) u_write_back (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .claim          (write_back_claim),
    .claim_flush    (write_back_flush),
    .claim_set      (resolve.set),
    .claim_way      (write_back_way),
    .claim_tag      (write_back_tag),
    .claim_owner    (write_back_owner),
    .idle           (write_back_idle),
    .read_valid     (write_back_read_valid),
    .read_set       (write_back_set),
    .read_way       (write_back_read_way),
    .read_row       (write_back_row),
    .read_take      (write_back_read_take),
    .store          (write_back_store),
    .store_row      (resolve.row),
    .store_data     (write_back_data),
    .ready          (write_back_ready),
    .victim_tag     (victim_tag),
    .victim_owner   (victim_owner),
    .rows           (write_back_rows),
    .sent           (write_back_sent),
    .flush_start    (flush_start),
    .flush_busy     (flush_running),
    .scan_set       (scan_set),
    .scan_dirty     (scan_dirty),
    .flush_valid    (flush_valid),
    .flush_way      (flush_way),
    .flush_take     (flush_take),
    .flush_resolved (resolve.op == OP_FLUSH_TAG),
    .flush_advance  (flush_advance)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= flush_running || flush_start;
    end
  end

  l2p_slice_owner_rewrite u_owner_rewrite (
    .clk               (clk),
    .reset             (reset),
    .adv_valid         (adv_valid),
    .adv_data          (adv_data),
    .adv_done          (adv_done),
    .rewrite_valid     (rewrite_valid),
    .rewrite_set       (rewrite_set),
    .rewrite_owner     (rewrite_owner),
    .rewrite_bucket    (rewrite_bucket),
    .rewrite_take      (rewrite_take),
    .rewrite_resolved  (rewrite_done),
    .write_back_active (!write_back_idle),
    .write_back_set    (write_back_set),
    .write_back_bucket (victim_tag[27:24]),
    .queue_count       (map_out_count),
    .dequeue           (map_out_dequeue)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  l2p_slice_request_out u_request_out (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request       (request),
    .request_phase (request_phase),
    .queue_count   (request_queue_count),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_phase      (rq_phase),
    .rq_credit     (rq_credit)
  );

  l2p_slice_map_out u_map_out (
    .clk                 (clk),
    .reset               (reset),
    .slice_id            (slice_id),
    .enqueue             (enqueue),
    .enqueue_descriptor  (enqueue_descriptor),
    .refetch_valid       (refetch_valid),
    .refetch_slot        (refetch_slot),
    .refetch_queued      (refetch_queued),
    .write_through_count (write_through_count),
    .queue_count         (map_out_count),
    .dequeue             (map_out_dequeue),
    .slot_set            (slot_set),
    .slot_tag            (slot_tag),
    .slot_owner          (slot_owner),
    .slot_seq            (slot_seq),
    .fetch_sent          (fetch_sent),
    .fetch_sent_slot     (fetch_sent_slot),
    .write_back_ready    (write_back_ready),
    .write_back_set      (write_back_set),
    .write_back_tag      (victim_tag),
    .write_back_owner    (victim_owner),
    .write_back_rows     (write_back_rows),
    .write_back_sent     (write_back_sent),
    .mo_valid            (mo_valid),
    .mo_data             (mo_data),
    .mo_last             (mo_last),
    .mo_credit           (mo_credit)
  );

endmodule
