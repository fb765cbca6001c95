// ============================================================================
// l2p_slice_read.sv : tag compare, entry select and way select
// ============================================================================

module l2p_slice_read #(
  parameter int WAYS = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Operation read at the last edge
  input  l2p_slice_pkg::operation_word_t  issued,
  input  logic [WAYS-1:0][127:0]          data_rdata,
  input  logic [255:0]                    tag_rdata,
  input  logic [WAYS-1:0]                 set_valid,
  input  logic [6:0]                      set_plru,

  // Miss slots and write-back engine
  input  l2p_slice_pkg::slot_state_t [7:0] slot_state,
  input  logic [7:0][5:0]                 slot_set,
  input  logic [7:0][27:0]                slot_tag,
  input  logic [7:0][2:0]                 slot_way,
  input  logic                            write_back_idle,

  // Resolve stage register
  output l2p_slice_pkg::operation_word_t  resolve,
  output logic                            resolve_hit,
  output logic [31:0]                     resolve_entry,
  output logic [WAYS-1:0][127:0]          resolve_rows,
  output logic [WAYS-1:0]                 resolve_row_ways,
  output logic [255:0]                    resolve_tag_row,
  output logic [7:0]                      resolve_slot_match,
  output logic                            resolve_same_as_ahead,
  output logic                            resolve_victim_found,
  output logic [WAYS-1:0]                 resolve_victim
);

  import l2p_slice_pkg::*;

  // ==========================================================================
  // Tag compare
  // ==========================================================================

  logic            compare;
  logic [WAYS-1:0] hit_ways;

  assign compare = issued.op == OP_LOOKUP || issued.op == OP_UPDATE;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_ways[w] = compare && set_valid[w] && tag_rdata[32*w +: 28] == issued.seg_tag;
    end
  end

  // ==========================================================================
  // Way select
  // ==========================================================================

  // Replays and write-back reads name their way before the read
  logic            named;
  logic [WAYS-1:0] named_ways;

  assign named = issued.op == OP_REPLAY_LOOKUP || issued.op == OP_REPLAY_UPDATE
              || issued.op == OP_WB_READ;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      named_ways[w] = named && issued.way == 3'(w);
    end
  end

  // The late tag hit selects only the 32-bit entry of each way, so it drives
  // a quarter of the select pins that a whole row would need
  logic [WAYS-1:0][31:0] way_entry;
  logic [WAYS-1:0]       entry_ways;
  logic [31:0]           entry;

  assign entry_ways = hit_ways | named_ways;

  always_comb begin
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = data_rdata[w][32*issued.lookup.entry[1:0] +: 32];
      entry        = entry | ({32{entry_ways[w]}} & way_entry[w]);
    end
  end

  // ==========================================================================
  // Resolve register
  // ==========================================================================

  logic [2:0] hit_way;
  logic       hit;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_ways[w]) begin
        hit_way = 3'(w);
      end
    end
    hit = |hit_ways;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve.op <= OP_NONE;
    end else begin
      resolve.op <= issued.op;
    end
  end

  always_ff @(posedge clk) begin
    resolve.set     <= issued.set;
    resolve.seg_tag <= issued.seg_tag;
    resolve.row     <= issued.row;
    resolve.slot    <= issued.slot;
    resolve.buffer  <= issued.buffer;
    resolve.lookup  <= issued.lookup;
    resolve_entry   <= entry;
    if (compare) begin
      resolve.way      <= hit_way;
      resolve_hit      <= hit;
      resolve_row_ways <= hit_ways;
    end else begin
      resolve.way      <= issued.way;
      resolve_hit      <= 1'b0;
      resolve_row_ways <= named_ways;
    end
  end

  // ==========================================================================
  // Open miss slots
  // ==========================================================================

  // Slot contents change only when a slot is taken, which the resolve stage
  // corrects for with the compare against the operation ahead.
  logic [7:0] slot_match;
  logic       same_as_ahead;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_match[k] = slot_set[k] == issued.set && slot_tag[k] == issued.seg_tag;
    end
  end

  assign same_as_ahead = resolve.set == issued.set && resolve.seg_tag == issued.seg_tag;

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // Ways are given to slots only by this operation, one at a time, so the
  // busy ways seen here still hold in the resolve stage. An empty way is
  // taken first, then the pseudo-LRU way, then the lowest free way.
  logic [WAYS-1:0] busy_ways;
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] empty;
  logic [2:0]      plru_way;
  logic [WAYS-1:0] lowest_way;
  logic [WAYS-1:0] lowest_empty;
  logic [WAYS-1:0] victim;

  always_comb begin
    busy_ways = '0;
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (slot_state[k] != SLOT_IDLE && slot_state[k] != SLOT_VICTIM
            && slot_set[k] == issued.set && slot_way[k] == 3'(w)) begin
          busy_ways[w] = 1'b1;
        end
      end
    end
    eligible = ~busy_ways;

    empty = eligible & ~set_valid;

    lowest_way   = '0;
    lowest_empty = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (eligible[w]) begin
        lowest_way    = '0;
        lowest_way[w] = 1'b1;
      end
      if (empty[w]) begin
        lowest_empty    = '0;
        lowest_empty[w] = 1'b1;
      end
    end

    plru_way = plru_victim(set_plru, WAYS);
    victim   = lowest_way;
    for (int w = 0; w < WAYS; w++) begin
      if (plru_way == 3'(w) && eligible[w]) begin
        victim    = '0;
        victim[w] = 1'b1;
      end
    end
    if (empty != '0) begin
      victim = lowest_empty;
    end
  end

  always_ff @(posedge clk) begin
    resolve_slot_match    <= slot_match;
    resolve_same_as_ahead <= same_as_ahead;
    resolve_victim_found  <= eligible != '0 && write_back_idle;
    resolve_victim        <= victim;
  end

  // Rows of every way for a read-modify-write or a write-back. An UPDATE
  // reads its tag and data rows in one slot, so each way's row is registered
  // whole and the hit way is picked a cycle later from the registered hit.
  for (genvar w = 0; w < WAYS; w++) begin : g_row
    logic         row_clock;
    logic [127:0] stored;

    l2p_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (named_ways[w] || issued.op == OP_UPDATE),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= data_rdata[w];
    end

    assign resolve_rows[w] = stored;
  end

  // Tag row for the read-modify-write of the tag SRAM
  logic tag_row_clock;

  l2p_clock_gate u_tag_row_gate (
    .clk     (clk),
    .enable  (issued.op == OP_RETAG || issued.op == OP_FLUSH_TAG || issued.op == OP_OWNER_REWRITE),
    .scan_en (scan_en),
    .gclk    (tag_row_clock)
  );

  always_ff @(posedge tag_row_clock) begin
    resolve_tag_row <= tag_rdata;
  end

endmodule
