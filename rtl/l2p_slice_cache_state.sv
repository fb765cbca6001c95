// ============================================================================
// l2p_slice_cache_state.sv : valid, dirty and pseudo-LRU flip-flops
// ============================================================================

module l2p_slice_cache_state #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            reset,

  // Issue and read stage views
  input  logic [5:0]      issue_set,
  output logic [WAYS-1:0] issue_valid,
  input  logic [5:0]      read_set,
  output logic [6:0]      read_plru,

  // Resolve stage view, registered, and writes
  input  logic [5:0]      resolve_set,
  output logic [WAYS-1:0] resolve_valid,
  output logic [WAYS-1:0] resolve_dirty,
  input  logic [2:0]      resolve_way,
  input  logic            evict,
  input  logic            mark_dirty,
  input  logic            mark_clean,
  input  logic            touch,

  // Flush scan view
  input  logic [5:0]      scan_set,
  output logic [WAYS-1:0] scan_dirty,

  // Fill completion
  input  logic            fill_done,
  input  logic [5:0]      fill_set,
  input  logic [2:0]      fill_way
);

  import l2p_slice_pkg::*;

  logic [63:0][WAYS-1:0] valid;
  logic [63:0][WAYS-1:0] dirty;
  logic [63:0][6:0]      plru;
  logic [6:0]            resolve_plru;

  // Views
  assign issue_valid = valid[issue_set];
  assign read_plru   = plru[read_set];
  assign scan_dirty  = dirty[scan_set] & valid[scan_set];

  // The row moving to the resolve stage takes this cycle's writes with it
  logic            same_fill;
  logic            same_resolve;
  logic [WAYS-1:0] next_valid;
  logic [WAYS-1:0] next_dirty;
  logic [6:0]      next_plru;

  assign same_fill    = fill_done && fill_set == read_set;
  assign same_resolve = resolve_set == read_set;

  always_comb begin
    next_valid = valid[read_set];
    next_dirty = dirty[read_set];
    next_plru  = plru[read_set];
    for (int w = 0; w < WAYS; w++) begin
      if (same_fill && fill_way == 3'(w)) begin
        next_valid[w] = 1'b1;
        next_dirty[w] = 1'b0;
      end
      if (same_resolve && resolve_way == 3'(w)) begin
        if (evict) begin
          next_valid[w] = 1'b0;
          next_dirty[w] = 1'b0;
        end
        if (mark_dirty) begin
          next_dirty[w] = 1'b1;
        end
        if (mark_clean) begin
          next_dirty[w] = 1'b0;
        end
      end
    end
    if (same_resolve && (evict || touch)) begin
      next_plru = plru_touch(resolve_plru, resolve_way);
    end
  end

  always_ff @(posedge clk) begin
    resolve_valid <= next_valid;
    resolve_dirty <= next_dirty;
    resolve_plru  <= next_plru;
  end

  // Valid and dirty bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      dirty <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (fill_done && fill_way == 3'(w)) begin
          valid[fill_set][w] <= 1'b1;
          dirty[fill_set][w] <= 1'b0;
        end
        if (resolve_way == 3'(w)) begin
          if (evict) begin
            valid[resolve_set][w] <= 1'b0;
            dirty[resolve_set][w] <= 1'b0;
          end
          if (mark_dirty) begin
            dirty[resolve_set][w] <= 1'b1;
          end
          if (mark_clean) begin
            dirty[resolve_set][w] <= 1'b0;
          end
        end
      end
    end
  end

  // Replacement state
  always_ff @(posedge clk) begin
    if (reset) begin
      plru <= '0;
    end else if (evict || touch) begin
      plru[resolve_set] <= plru_touch(resolve_plru, resolve_way);
    end
  end

endmodule
