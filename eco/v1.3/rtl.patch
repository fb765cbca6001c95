diff -ruN a/rtl/l2p_slice.sv b/rtl/l2p_slice.sv
--- a/rtl/l2p_slice.sv	2026-12-25 10:35:26.224293203 +0000
+++ b/rtl/l2p_slice.sv	2026-12-25 10:35:26.230764572 +0000
@@ -155,6 +155,13 @@
   logic [2:0]             held_free_index;
   logic                   held_allocate;
   logic                   held_cancel;
+  logic [7:0]             bank_allowed;
+  logic [7:0]             bank_owns;
+  logic                   bank_write;
+  logic                   bank_apply;
+  logic                   bank_refused;
+  logic [7:0][3:0]        rows_loaded;
+  logic [7:0][3:0]        rows_settled;
   logic                   held_release;
   logic [2:0]             held_index;
   logic                   held_live;
@@ -427,6 +434,13 @@
     .held_cancel           (held_cancel),
     .held_release          (held_release),
     .held_index            (held_index),
+    .bank_allowed          (bank_allowed),
+    .bank_owns             (bank_owns),
+    .bank_write            (bank_write),
+    .bank_apply            (bank_apply),
+    .bank_refused          (bank_refused),
+    .rows_loaded           (rows_loaded),
+    .rows_settled          (rows_settled),
     .update_ctrl           (update_head.ctrl),
     .update_segment        (update_head.segment),
     .update_entry          (update_head.entry),
@@ -500,6 +514,8 @@
     .fill_seq        (fill_seq),
     .fill_beat       (fill_beat),
     .fill_data       (fill_data),
+    .rows_loaded     (rows_loaded),
+    .rows_settled    (rows_settled),
     .fill_row        (fill_row),
     .fill_row_slot   (fill_row_slot),
     .fill_done       (fill_done),
@@ -544,6 +560,12 @@
     .cancel            (held_cancel),
     .cancel_slot       (append_slot),
     .cancel_entry      (update_head.entry),
+    .bank_allowed      (bank_allowed),
+    .bank_owns         (bank_owns),
+    .bank_write        (bank_write),
+    .bank_apply        (bank_apply),
+    .bank_refused      (bank_refused),
+    .bank_slot         (append_slot),
     .read_index        (held_index),
     .read_live         (held_live),
     .read_codeword     (held_codeword),
@@ -644,6 +666,9 @@
     .rewrite_bucket    (rewrite_bucket),
     .rewrite_take      (rewrite_take),
     .rewrite_resolved  (rewrite_done),
+    .slot_state        (slot_state),
+    .slot_set          (slot_set),
+    .slot_tag          (slot_tag),
     .write_back_active (!write_back_idle),
     .write_back_set    (write_back_set),
     .write_back_bucket (victim_tag[27:24]),
diff -ruN a/rtl/l2p_slice_held_updates.sv b/rtl/l2p_slice_held_updates.sv
--- a/rtl/l2p_slice_held_updates.sv	2026-12-25 10:35:26.222633595 +0000
+++ b/rtl/l2p_slice_held_updates.sv	2026-12-25 10:35:26.230528439 +0000
@@ -20,6 +20,14 @@
   input  logic [2:0]  cancel_slot,
   input  logic [3:0]  cancel_entry,
 
+  // Overflow bank of one pending slot
+  output logic [7:0]  bank_allowed,
+  output logic [7:0]  bank_owns,
+  input  logic        bank_write,
+  input  logic        bank_apply,
+  input  logic        bank_refused,
+  input  logic [2:0]  bank_slot,
+
   // Replay
   input  logic [2:0]  read_index,
   output logic        read_live,
@@ -75,18 +83,135 @@
     end
   end
 
-  // Lane merge
+  // ==========================================================================
+  // Overflow bank
+  // ==========================================================================
+
+  // One pending slot at a time keeps the newest codeword of each of its 16
+  // entries here once the buffer has no room for it. The owner's entries are
+  // newer than any of its buffer entries, so a bank lane wins the merge. The
+  // slots refused the bank take it in turn from the one after the last owner.
+  logic             bank_owned;
+  logic [2:0]       bank_owner;
+  logic [15:0]      bank_valid;
+  logic [15:0][31:0] bank_codeword;
+  logic             bank_dirty;
+  logic [7:0]       bank_waiting;
+  logic [2:0]       bank_turn;
+  logic [2:0]       bank_next;
+  logic             bank_owner_fill;
+  logic             bank_release;
+
+  always_comb begin
+    bank_next = bank_turn;
+    for (int step = 7; step >= 0; step--) begin
+      if (bank_waiting[3'(bank_turn + 3'(step))]) begin
+        bank_next = 3'(bank_turn + 3'(step));
+      end
+    end
+  end
+
+  always_comb begin
+    bank_owns    = '0;
+    bank_allowed = '0;
+    if (bank_owned) begin
+      bank_owns[bank_owner]    = 1'b1;
+      bank_allowed[bank_owner] = 1'b1;
+    end else if (bank_waiting != '0) begin
+      bank_allowed[bank_next] = 1'b1;
+    end else begin
+      bank_allowed = '1;
+    end
+  end
+
+  assign bank_owner_fill = bank_owned && bank_owner == fill_slot;
+  assign bank_release    = fill_complete && bank_owner_fill;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      bank_owned   <= 1'b0;
+      bank_valid   <= '0;
+      bank_dirty   <= 1'b0;
+      bank_waiting <= '0;
+      bank_turn    <= '0;
+    end else begin
+      if (bank_write || bank_apply) begin
+        bank_owned <= 1'b1;
+        bank_dirty <= 1'b1;
+      end
+      if (bank_write) begin
+        bank_valid[allocate_entry] <= 1'b1;
+      end
+
+      // The owner's last row is written at this edge. Its other rows can
+      // still take a direct write in the same cycle, which the completion's
+      // dirty value already covers.
+      if (bank_release) begin
+        bank_owned <= 1'b0;
+        bank_valid <= '0;
+        bank_dirty <= 1'b0;
+        bank_turn  <= bank_owner + 3'd1;
+      end
+      for (int k = 0; k < 8; k++) begin
+        if (bank_refused && bank_slot == 3'(k)) begin
+          bank_waiting[k] <= 1'b1;
+        end
+        if ((bank_write || bank_apply) && bank_slot == 3'(k)) begin
+          bank_waiting[k] <= 1'b0;
+        end
+        if (fill_complete && fill_slot == 3'(k)) begin
+          bank_waiting[k] <= 1'b0;
+        end
+
+        // A slot whose turn it is and that completes without the bank
+        // passes the turn on
+        if (fill_complete && fill_slot == 3'(k) && bank_waiting[k] && bank_next == 3'(k)) begin
+          bank_turn <= 3'(k + 1);
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (bank_write || bank_apply) begin
+      bank_owner <= bank_slot;
+    end
+  end
+
+  for (genvar e = 0; e < 16; e++) begin : g_bank
+    logic bank_clock;
+
+    l2p_clock_gate u_bank_gate (
+      .clk     (clk),
+      .enable  (bank_write && allocate_entry == 4'(e)),
+      .scan_en (scan_en),
+      .gclk    (bank_clock)
+    );
+
+    always_ff @(posedge bank_clock) begin
+      bank_codeword[e] <= allocate_codeword;
+    end
+  end
+
+  // Lane merge, a bank lane ahead of the buffer's newest candidate
+  logic [3:0] bank_lane;
+
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
-      fill_merged[32*lane +: 32] = |lane_select[lane] ? 32'd0 : fill_data[32*lane +: 32];
-      for (int i = 0; i < 8; i++) begin
-        fill_merged[32*lane +: 32] = fill_merged[32*lane +: 32]
-                                   | ({32{lane_select[lane][i]}} & held_codeword[i]);
+      bank_lane[lane] = fill_valid && bank_owner_fill && bank_valid[{fill_row, 2'(lane)}];
+      fill_merged[32*lane +: 32] = (|lane_select[lane] || bank_lane[lane]) ? 32'd0 : fill_data[32*lane +: 32];
+      if (bank_lane[lane]) begin
+        fill_merged[32*lane +: 32] = bank_codeword[{fill_row, 2'(lane)}];
+      end else begin
+        for (int i = 0; i < 8; i++) begin
+          fill_merged[32*lane +: 32] = fill_merged[32*lane +: 32]
+                                     | ({32{lane_select[lane][i]}} & held_codeword[i]);
+        end
       end
     end
   end
 
-  assign fill_dirty = |completed;
+  assign fill_dirty = |completed || (bank_owner_fill && bank_dirty);
 
   // Entry flags
   always_ff @(posedge clk) begin
diff -ruN a/rtl/l2p_slice_issue.sv b/rtl/l2p_slice_issue.sv
--- a/rtl/l2p_slice_issue.sv	2026-12-25 10:35:26.222816417 +0000
+++ b/rtl/l2p_slice_issue.sv	2026-12-25 10:35:26.410264253 +0000
@@ -179,7 +179,22 @@
                      || rewrite_valid || (update_valid && (update_urgent || conflict))
                      || tag_rewrite_in_flight;
 
-  assign write_urgent = write_age == 5'(UPDATE_WAIT) || other_wants || !lookup_ready;
+  // The next UPDATE may read before the last one's row is written, and that
+  // row then goes in the next cycle that no fill row takes, at the latest in
+  // the new UPDATE's resolve cycle. The new UPDATE's read goes first
+  // whenever it would win the slot, so that UPDATEs can follow each other
+  // every three cycles and a backlog drains at the sustained rate.
+  logic update_can;
+  logic update_takes;
+
+  assign update_can   = update_valid && tag_free && !fill_row.valid && !writer_in_flight
+                      && write_through_count <= 4'd2;
+  assign update_takes = update_can && !replay_valid && !victim_valid
+                      && (update_urgent || conflict
+                          || (!write_back_read_valid && !flush_valid && !rewrite_valid && !lookup_ready));
+
+  assign write_urgent = !update_takes
+                      && (write_age == 5'(UPDATE_WAIT) || other_wants || !lookup_ready || writer_in_flight);
   assign write_now    = update_row.valid && !fill_row.valid && write_urgent;
   assign data_free    = !fill_row.valid && !write_now;
 
@@ -197,12 +212,12 @@
   logic grant_lookup;
   logic replay_ok;
 
-  // One update row register, so a writer waits for the last row's write
+  // One update row register, so a replayed UPDATE waits for the last row's
+  // write
   assign replay_ok = replay_entry.is_update
                    ? (data_free && !writer_in_flight && !update_row.valid)
                    : (data_free && request_room);
-  assign update_ok = update_valid && tag_free && data_free && !writer_in_flight
-                   && !update_row.valid && write_through_count <= 4'd2;
+  assign update_ok = update_can && data_free;
 
   always_comb begin
     grant_replay     = 1'b0;
@@ -383,4 +398,35 @@
   assign tag_addr  = tag_write_valid ? tag_write_set : next.set;
   assign tag_wdata = tag_write_row;
 
+`ifndef SYNTHESIS
+  // Data port checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A read slot never meets a fill or update row write
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!((read_all_ways || read_one_way) && !data_free))
+        else $error("BENCH FAIL assertion: a read slot met a data SRAM write");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_slice_lookup_queue.sv b/rtl/l2p_slice_lookup_queue.sv
--- a/rtl/l2p_slice_lookup_queue.sv	2026-12-25 10:35:26.222882681 +0000
+++ b/rtl/l2p_slice_lookup_queue.sv	2026-12-25 10:35:26.410525933 +0000
@@ -113,4 +113,35 @@
     assign queue_lookup[i] = stored_lookup;
   end
 
+`ifndef SYNTHESIS
+  // Queue checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Credits keep the queue within its depth
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(push && count == COUNT_W'(DEPTH) && !pull))
+        else $error("BENCH FAIL assertion: lookup queue pushed while full");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_slice_map_in.sv b/rtl/l2p_slice_map_in.sv
--- a/rtl/l2p_slice_map_in.sv	2026-12-25 10:35:26.222929289 +0000
+++ b/rtl/l2p_slice_map_in.sv	2026-12-25 10:35:26.410711721 +0000
@@ -139,4 +139,35 @@
     assign queued_row[i] = {stored.hash, stored.entry[3:2]};
   end
 
+`ifndef SYNTHESIS
+  // Queue checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Credits keep the queue within its depth
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(in_update && count == 3'(DEPTH) && !update_dequeue))
+        else $error("BENCH FAIL assertion: update queue pushed while full");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_slice_map_out.sv b/rtl/l2p_slice_map_out.sv
--- a/rtl/l2p_slice_map_out.sv	2026-12-25 10:35:26.222983861 +0000
+++ b/rtl/l2p_slice_map_out.sv	2026-12-25 10:35:26.410885146 +0000
@@ -222,4 +222,37 @@
     mo_data <= beat;
   end
 
+`ifndef SYNTHESIS
+  // Queue and credit checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Reservations keep the queue and the credits within range
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(push && queue_count == 4'(DEPTH) && !dequeue))
+        else $error("BENCH FAIL assertion: map-out queue pushed while full");
+      assert (!(send && credits == 4'd0))
+        else $error("BENCH FAIL assertion: map-out beat sent without a credit");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_slice_miss_slots.sv b/rtl/l2p_slice_miss_slots.sv
--- a/rtl/l2p_slice_miss_slots.sv	2026-12-25 10:35:26.222697665 +0000
+++ b/rtl/l2p_slice_miss_slots.sv	2026-12-25 10:35:26.229408432 +0000
@@ -59,6 +59,11 @@
   input  logic [1:0]            fill_beat,
   input  logic [127:0]          fill_data,
 
+  // Fill rows of each slot already loaded for their write, and those loaded
+  // early enough that a read issued two edges ago saw their write
+  output logic [7:0][3:0]       rows_loaded,
+  output logic [7:0][3:0]       rows_settled,
+
   // Fill row register and completion
   output l2p_slice_pkg::row_write_t fill_row,
   output logic [2:0]            fill_row_slot,
@@ -138,6 +143,58 @@
   end
 
   // ==========================================================================
+  // Rows of each slot's fill
+  // ==========================================================================
+
+  // A row is loaded at the edge that takes it into the fill row register and
+  // written at the next. A drop clears the slot's rows, since the refetch
+  // writes them again.
+  logic       last_load_valid;
+  logic [2:0] last_load_slot;
+  logic [1:0] last_load_row;
+  logic       prior_load_valid;
+  logic [2:0] prior_load_slot;
+  logic [1:0] prior_load_row;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rows_loaded      <= '0;
+      last_load_valid  <= 1'b0;
+      prior_load_valid <= 1'b0;
+    end else begin
+      for (int k = 0; k < 8; k++) begin
+        if (fill_accept && fill_slot == 3'(k)) begin
+          rows_loaded[k][fill_beat] <= 1'b1;
+        end
+        if ((allocate && free_index == 3'(k) && slot_state[k] == SLOT_IDLE)
+            || (drop && drop_slot == 3'(k))
+            || (fill_slot == 3'(k) && fill_discard_last)) begin
+          rows_loaded[k] <= '0;
+        end
+      end
+      last_load_valid  <= fill_accept;
+      prior_load_valid <= last_load_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    last_load_slot  <= fill_slot;
+    last_load_row   <= fill_beat;
+    prior_load_slot <= last_load_slot;
+    prior_load_row  <= last_load_row;
+  end
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      for (int r = 0; r < 4; r++) begin
+        rows_settled[k][r] = rows_loaded[k][r]
+                           && !(last_load_valid && last_load_slot == 3'(k) && last_load_row == 2'(r))
+                           && !(prior_load_valid && prior_load_slot == 3'(k) && prior_load_row == 2'(r));
+      end
+    end
+  end
+
+  // ==========================================================================
   // Slot state
   // ==========================================================================
 
diff -ruN a/rtl/l2p_slice_owner_rewrite.sv b/rtl/l2p_slice_owner_rewrite.sv
--- a/rtl/l2p_slice_owner_rewrite.sv	2026-12-25 10:35:26.223036600 +0000
+++ b/rtl/l2p_slice_owner_rewrite.sv	2026-12-25 10:35:26.229103621 +0000
@@ -2,7 +2,9 @@
 // l2p_slice_owner_rewrite.sv : owner rewrite request and completion
 // ============================================================================
 
-module l2p_slice_owner_rewrite (
+module l2p_slice_owner_rewrite
+  import l2p_slice_pkg::*;
+(
   input  logic        clk,
   input  logic        reset,
 
@@ -19,6 +21,11 @@
   input  logic        rewrite_take,
   input  logic        rewrite_resolved,
 
+  // Miss slots
+  input  slot_state_t [7:0] slot_state,
+  input  logic [7:0][5:0]   slot_set,
+  input  logic [7:0][27:0]  slot_tag,
+
   // Write-back engine and map-out queue
   input  logic        write_back_active,
   input  logic [5:0]  write_back_set,
@@ -32,11 +39,23 @@
   logic       draining;
   logic [3:0] drain_count;
   logic       write_back_blocks;
+  logic [7:0] slot_blocks;
 
   // A write-back of the bucket in progress leaves under its old owner first
   assign write_back_blocks = write_back_active && write_back_set == rewrite_set
                            && write_back_bucket == rewrite_bucket;
-  assign rewrite_valid     = pending && !waiting && !write_back_blocks;
+
+  // Every UPDATE of the bucket that the slice has taken is applied first: a
+  // slot of the bucket is idle only once its fill is written and its hold
+  // list has replayed, held UPDATEs included
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      slot_blocks[k] = slot_state[k] != SLOT_IDLE && slot_set[k] == rewrite_set
+                    && slot_tag[k][27:24] == rewrite_bucket;
+    end
+  end
+
+  assign rewrite_valid = pending && !waiting && !write_back_blocks && slot_blocks == '0;
 
   // Request
   always_ff @(posedge clk) begin
diff -ruN a/rtl/l2p_slice_read.sv b/rtl/l2p_slice_read.sv
--- a/rtl/l2p_slice_read.sv	2026-12-25 10:35:26.223133782 +0000
+++ b/rtl/l2p_slice_read.sv	2026-12-25 10:35:26.229471630 +0000
@@ -103,6 +103,25 @@
     hit = |hit_ways;
   end
 
+  // Way of an open slot whose victim is chosen, for an UPDATE that misses
+  // the tag: its rows may already hold the slot's fill
+  logic [WAYS-1:0] slot_ways;
+  logic [2:0]      slot_hit_way;
+
+  always_comb begin
+    slot_ways    = '0;
+    slot_hit_way = '0;
+    for (int k = 0; k < 8; k++) begin
+      if (slot_state[k] != SLOT_IDLE && slot_state[k] != SLOT_VICTIM
+          && slot_set[k] == issued.set && slot_tag[k] == issued.seg_tag) begin
+        slot_hit_way = slot_way[k];
+      end
+    end
+    for (int w = 0; w < WAYS; w++) begin
+      slot_ways[w] = slot_hit_way == 3'(w);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       resolve.op <= OP_NONE;
@@ -119,10 +138,14 @@
     resolve.buffer  <= issued.buffer;
     resolve.lookup  <= issued.lookup;
     resolve_entry   <= entry;
-    if (compare) begin
+    if (compare && (hit || issued.op == OP_LOOKUP)) begin
       resolve.way      <= hit_way;
       resolve_hit      <= hit;
       resolve_row_ways <= hit_ways;
+    end else if (compare) begin
+      resolve.way      <= slot_hit_way;
+      resolve_hit      <= 1'b0;
+      resolve_row_ways <= slot_ways;
     end else begin
       resolve.way      <= issued.way;
       resolve_hit      <= 1'b0;
diff -ruN a/rtl/l2p_slice_request_out.sv b/rtl/l2p_slice_request_out.sv
--- a/rtl/l2p_slice_request_out.sv	2026-12-25 10:35:26.223188053 +0000
+++ b/rtl/l2p_slice_request_out.sv	2026-12-25 10:35:26.411205606 +0000
@@ -72,4 +72,35 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // Queue checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Read slots are issued only with room reserved here
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(push && queue_count == 3'(DEPTH) && !send_head))
+        else $error("BENCH FAIL assertion: request queue pushed while full");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_slice_resolve.sv b/rtl/l2p_slice_resolve.sv
--- a/rtl/l2p_slice_resolve.sv	2026-12-25 10:35:26.223241093 +0000
+++ b/rtl/l2p_slice_resolve.sv	2026-12-25 10:35:26.411422623 +0000
@@ -59,6 +59,15 @@
   output logic                             held_release,
   output logic [2:0]                       held_index,
 
+  // Overflow bank and fill rows of the open slots
+  input  logic [7:0]                       bank_allowed,
+  input  logic [7:0]                       bank_owns,
+  output logic                             bank_write,
+  output logic                             bank_apply,
+  output logic                             bank_refused,
+  input  logic [7:0][3:0]                  rows_loaded,
+  input  logic [7:0][3:0]                  rows_settled,
+
   // Update queue head
   input  logic [3:0]                       update_ctrl,
   input  logic [35:0]                      update_segment,
@@ -231,6 +240,24 @@
 
   assign hold_room = held_free_any && hold_free > 8'(issued_op == OP_LOOKUP);
 
+  // The UPDATE's row in the open slot's fill: not yet loaded for its write,
+  // or written before this operation's read
+  logic row_loaded;
+  logic row_settled;
+  logic bank_path;
+
+  // A slot replays from the edge that loads its last fill row, so no slot
+  // that takes the bank here completes its fill in this cycle.
+  assign row_loaded  = rows_loaded[match_slot][resolve.row];
+  assign row_settled = rows_settled[match_slot][resolve.row];
+  assign bank_path   = bank_owns[match_slot] || (!hold_room && bank_allowed[match_slot]);
+
+  // An UPDATE issued while the last UPDATE's row still waits for the data
+  // port is tried again if that row could not be written by now
+  logic row_blocked;
+
+  assign row_blocked = update_row.valid && !update_row_written;
+
   // ==========================================================================
   // Victim
   // ==========================================================================
@@ -289,6 +316,9 @@
     held_allocate      = 1'b0;
     held_cancel        = 1'b0;
     held_release       = 1'b0;
+    bank_write         = 1'b0;
+    bank_apply         = 1'b0;
+    bank_refused       = 1'b0;
     update_dequeue     = 1'b0;
     write_back_claim   = 1'b0;
     write_back_flush   = 1'b0;
@@ -324,11 +354,23 @@
         replayed    = 1'b1;
       end
 
-      // UPDATE after its read. One that meets a replaying segment with no
-      // hold space stays at the queue head and is tried again, since the
-      // replay frees space without waiting for any fill.
+      // UPDATE after its read. One that is not dequeued stays at the queue
+      // head and is tried again within a few cycles: a row write or a fill
+      // row already on its way ends each such wait.
       OP_UPDATE: begin
-        if (match_any && hold_room) begin
+        if (row_blocked) begin
+        end else if (match_pending && bank_path) begin
+          if (!row_loaded) begin
+            bank_write     = 1'b1;
+            update_dequeue = 1'b1;
+          end else if (row_settled) begin
+            load_update_row = 1'b1;
+            mark_dirty      = 1'b1;
+            held_cancel     = 1'b1;
+            bank_apply      = 1'b1;
+            update_dequeue  = 1'b1;
+          end
+        end else if (match_any && hold_room) begin
           append         = 1'b1;
           append_entry   = '{is_update: 1'b1, buffer: held_free_index, lookup: lookup};
           held_allocate  = 1'b1;
@@ -337,7 +379,15 @@
           held_cancel    = 1'b1;
           drop           = 1'b1;
           enqueue        = 1'b1;
+          bank_refused   = 1'b1;
           update_dequeue = 1'b1;
+        end else if (match_any) begin
+          if (row_settled) begin
+            load_update_row = 1'b1;
+            mark_dirty      = 1'b1;
+            held_cancel     = 1'b1;
+            update_dequeue  = 1'b1;
+          end
         end else if (cached) begin
           load_update_row = 1'b1;
           mark_dirty      = 1'b1;
@@ -528,4 +578,36 @@
     request_phase  <= lookup.phase;
   end
 
+`ifndef SYNTHESIS
+  // Row write checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A new row is loaded only once the pending one is written, at the
+  // latest at the same edge
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset && load_update_row) begin
+      assert (!update_row_valid || update_row_written)
+        else $error("BENCH FAIL assertion: update row loaded over an unwritten row");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top.sv b/rtl/l2p_top.sv
--- a/rtl/l2p_top.sv	2026-12-25 10:35:26.224398811 +0000
+++ b/rtl/l2p_top.sv	2026-12-25 10:35:26.229706330 +0000
@@ -129,7 +129,7 @@
   logic [3:0]                    mi_valid;
   logic [3:0][BEAT_W-1:0]        mi_data;
   logic [3:0][33:0]              mi_hash;
-  logic                          update_waiting;
+  logic [3:0]                    update_waiting;
   logic [3:0]                    mi_credit;
   logic [3:0]                    mo_valid;
   logic [3:0][BEAT_W-1:0]        mo_data;
@@ -177,6 +177,7 @@
     .head_valid   (head_valid),
     .second_valid (),
     .head_data    (head_data),
+    .second_data  (),
     .occupancy    ()
   );
 
diff -ruN a/rtl/l2p_top_advance.sv b/rtl/l2p_top_advance.sv
--- a/rtl/l2p_top_advance.sv	2026-12-25 10:35:26.223460624 +0000
+++ b/rtl/l2p_top_advance.sv	2026-12-25 10:35:26.411739606 +0000
@@ -168,4 +168,36 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // Advance checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(start && busy))
+        else $error("BENCH FAIL assertion: advance started while busy");
+      assert (!(left_valid && (in_flight[left_phase] == '0)))
+        else $error("BENCH FAIL assertion: request left a phase with none in flight");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top_credit.sv b/rtl/l2p_top_credit.sv
--- a/rtl/l2p_top_credit.sv	2026-12-25 10:35:26.223520436 +0000
+++ b/rtl/l2p_top_credit.sv	2026-12-25 10:35:26.411905026 +0000
@@ -10,7 +10,9 @@
   input  logic give,
   input  logic take,
   output logic available,
-  output logic [$clog2(DEPTH + 1)-1:0] taken_next
+  output logic [$clog2(DEPTH + 1)-1:0] taken_next,
+  output logic [$clog2(DEPTH + 1)-1:0] taken_before_give,
+  output logic give_late
 );
 
   localparam int COUNT_W = $clog2(DEPTH + 1);
@@ -27,6 +29,12 @@
   assign taken_next = COUNT_W'(DEPTH) - count - COUNT_W'(give_seen) + COUNT_W'(take_seen)
                     - COUNT_W'(give) + COUNT_W'(take);
 
+  // The same count with this cycle's return left out, and that return a
+  // cycle late, for a reader far from the slice's pin
+  assign taken_before_give = COUNT_W'(DEPTH) - count - COUNT_W'(give_seen) + COUNT_W'(take_seen)
+                           + COUNT_W'(take);
+  assign give_late         = give_seen;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       give_seen <= 1'b0;
@@ -39,4 +47,38 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // Credit checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(take && !available))
+        else $error("BENCH FAIL assertion: credit taken while none available");
+      assert (count >= COUNT_W'(take_seen))
+        else $error("BENCH FAIL assertion: credit count below the credit taken");
+      assert (count <= COUNT_W'(DEPTH))
+        else $error("BENCH FAIL assertion: credit count above its depth");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top_hash_stage.sv b/rtl/l2p_top_hash_stage.sv
--- a/rtl/l2p_top_hash_stage.sv	2026-12-25 10:35:26.224505691 +0000
+++ b/rtl/l2p_top_hash_stage.sv	2026-12-25 10:35:26.229908819 +0000
@@ -20,7 +20,7 @@
   input  logic                       epoch,
   input  logic                       phase,
   input  logic                       table_hold,
-  input  logic                       update_waiting,
+  input  logic [3:0]                 update_waiting,
   output logic [7:0]                 table_row,
 
   // Slice lookup ports
@@ -54,13 +54,13 @@
   assign slice     = hash[35:34];
   assign table_row = hash[35:28];
 
-  // Map-in hold, registered again beside the ingress since the map-in
-  // buffer stands in the east strip
-  logic update_hold;
+  // Map-in hold of each slice, registered again beside the ingress since
+  // the map-in buffer stands in the east strip
+  logic [3:0] update_hold;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      update_hold <= 1'b0;
+      update_hold <= '0;
     end else begin
       update_hold <= update_waiting;
     end
@@ -71,7 +71,7 @@
   assign below_handover = ({1'b0, bucket} < handover);
   assign held           = below_pointer && !below_handover;
 
-  assign go = head_valid && credit_available[slice] && !held && !table_hold && !update_hold;
+  assign go = head_valid && credit_available[slice] && !held && !table_hold && !update_hold[slice];
 
   // Lookup credits
   for (genvar k = 0; k < 4; k++) begin : g_credit
@@ -85,7 +85,9 @@
       .give      (lk_credit[k]),
       .take       (take[k]),
       .available  (credit_available[k]),
-      .taken_next ()
+      .taken_next        (),
+      .taken_before_give (),
+      .give_late         ()
     );
   end
 
diff -ruN a/rtl/l2p_top_mapin.sv b/rtl/l2p_top_mapin.sv
--- a/rtl/l2p_top_mapin.sv	2026-12-25 10:35:26.223620533 +0000
+++ b/rtl/l2p_top_mapin.sv	2026-12-25 10:35:26.230710250 +0000
@@ -24,8 +24,8 @@
   output logic [3:0][BEAT_W-1:0]    mi_data,
   output logic [3:0][33:0]          mi_hash,
 
-  // Lookup hold while an UPDATE waits
-  output logic                      update_waiting,
+  // Lookup hold for each slice while one of its UPDATEs waits
+  output logic [3:0]                update_waiting,
 
   // UPDATEs taken before an owner rewrite
   input  logic                      fence_mark,
@@ -36,6 +36,9 @@
   logic              head_valid;
   logic              second_valid;
   logic [BEAT_W-1:0] head;
+  logic [BEAT_W-1:0] second;
+  logic [SEG_W-1:0]  second_hash;
+  logic              second_update;
   logic              pop;
   logic [3:0]        beat_type;
   logic [3:0]        controller;
@@ -50,6 +53,7 @@
   logic [3:0]        forward;
   logic [1:0]        buffer_count;
   logic [3:0][2:0]   credits_taken;
+  logic [3:0]        credits_given;
 
   // Input buffer
   l2p_top_skid #(
@@ -67,6 +71,7 @@
     .head_valid   (head_valid),
     .second_valid (second_valid),
     .head_data    (head),
+    .second_data  (second),
     .occupancy    (buffer_count)
   );
 
@@ -90,15 +95,54 @@
   // Only an UPDATE waits, and only for its own slice's credit
   assign pop = head_valid && !(is_update && !credit_available[update_slice]);
 
-  // An UPDATE taken from the fabric that waits here for its slice's credit
-  // is not yet visible to the slice's row check, so lookups stop at the
-  // hash stage meanwhile. A beat behind a waiting head may be an UPDATE
-  // too, so the hold lasts one cycle past the head's pop.
+  // Age of each buffered beat since its transfer on the fabric, held at
+  // its largest value
+  localparam int AGE_W    = 4;
+  localparam int HOLD_AGE = 8;
+
+  logic [AGE_W-1:0]  head_age;
+  logic [AGE_W-1:0]  second_age;
+
+  function automatic logic [AGE_W-1:0] older(input logic [AGE_W-1:0] age);
+    return &age ? age : age + AGE_W'(1);
+  endfunction
+
   always_ff @(posedge clk) begin
     if (reset) begin
-      update_waiting <= 1'b0;
+      head_age   <= '0;
+      second_age <= '0;
+    end else if (pop) begin
+      head_age   <= second_valid ? older(second_age) : '0;
+      second_age <= '0;
     end else begin
-      update_waiting <= head_valid && is_update && (!credit_available[update_slice] || second_valid);
+      head_age   <= head_valid ? older(head_age) : '0;
+      second_age <= second_valid ? older(second_age) : '0;
+    end
+  end
+
+  // A lookup accepted 16 cycles or more after an UPDATE's transfer must
+  // find it in its slice's update queue. An UPDATE that has waited here for
+  // HOLD_AGE cycles therefore stops the lookups of its slice at the hash
+  // stage until a cycle past its pop. The hold is registered twice on its
+  // way, and the UPDATE reaches the slice's queue two cycles after its pop,
+  // ahead of any lookup released with it. Shorter waits need no hold.
+  l2p_hash u_second_hash (
+    .segment (second[35:0]),
+    .hash    (second_hash)
+  );
+
+  assign second_update = second_valid && second[143:140] == BEAT_UPDATE;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      update_waiting <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        update_waiting[k] <= (head_valid && is_update && update_slice == 2'(k)
+                              && head_age >= AGE_W'(HOLD_AGE))
+                          || (second_update && second_hash[35:34] == 2'(k)
+                              && second_age >= AGE_W'(HOLD_AGE));
+      end
     end
   end
 
@@ -120,7 +164,9 @@
       .give      (mi_credit[k]),
       .take       (forward[k] && is_update),
       .available  (credit_available[k]),
-      .taken_next (credits_taken[k])
+      .taken_next        (),
+      .taken_before_give (credits_taken[k]),
+      .give_late         (credits_given[k])
     );
 
     // Stage register beside the slice
@@ -148,7 +194,10 @@
     assign mi_hash[k] = stored_hash;
   end
 
-  // UPDATEs of the rewritten slice taken from the fabric before the mark
+  // UPDATEs of the rewritten slice taken from the fabric before the mark.
+  // The fence counts returned credits a cycle late, from the counter's own
+  // register, so that no wire from a slice's pin reaches its adder. Its
+  // wait ends at most a cycle later for that.
   l2p_top_fence u_fence (
     .clk           (clk),
     .reset         (reset),
@@ -156,17 +205,38 @@
     .buffer_count  (buffer_count),
     .pop           (pop),
     .credits_taken (credits_taken[fence_slice]),
-    .give          (mi_credit[fence_slice]),
+    .give          (credits_given[fence_slice]),
     .waiting       (fence_waiting)
   );
 
   // Sync after a core reset
-  // An echo counts only once this block has sent its own SYNC to that
-  // controller, because an earlier echo answers a SYNC from before the reset.
+  // An echo counts only if this block had sent its own SYNC to that
+  // controller by the edge that transferred the echo, because an earlier
+  // echo answers a SYNC from before the reset. sync_sent holds the SYNCs
+  // transferred up to the last edge, so it judges each beat in its first
+  // cycle in the buffer, and the judgement is kept while the beat waits.
+  logic head_fresh;
+  logic second_fresh;
+  logic head_fresh_kept;
+  logic second_fresh_kept;
+
+  assign head_fresh   = head_age == '0 ? sync_sent[controller] : head_fresh_kept;
+  assign second_fresh = second_age == '0 ? sync_sent[second[139:136]] : second_fresh_kept;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      head_fresh_kept   <= 1'b0;
+      second_fresh_kept <= 1'b0;
+    end else begin
+      head_fresh_kept   <= pop ? second_fresh : head_fresh;
+      second_fresh_kept <= second_fresh;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       synced <= '0;
-    end else if (head_valid && is_echo && sync_sent[controller]) begin
+    end else if (head_valid && is_echo && head_fresh) begin
       synced[controller] <= 1'b1;
     end
   end
diff -ruN a/rtl/l2p_top_mapout.sv b/rtl/l2p_top_mapout.sv
--- a/rtl/l2p_top_mapout.sv	2026-12-25 10:35:26.223678692 +0000
+++ b/rtl/l2p_top_mapout.sv	2026-12-25 10:35:26.412237979 +0000
@@ -225,4 +225,35 @@
     );
   end
 
+`ifndef SYNTHESIS
+  // Group checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A selected queue always holds the rest of its group
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(selected && !head_valid[selected_slice]))
+        else $error("BENCH FAIL assertion: selected map-out queue empty");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top_output_buffer.sv b/rtl/l2p_top_output_buffer.sv
--- a/rtl/l2p_top_output_buffer.sv	2026-12-25 10:35:26.223787836 +0000
+++ b/rtl/l2p_top_output_buffer.sv	2026-12-25 10:35:26.412425962 +0000
@@ -73,4 +73,34 @@
     spare_data <= push_data;
   end
 
+`ifndef SYNTHESIS
+  // Protocol checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(push && spare_valid))
+        else $error("BENCH FAIL assertion: push met a full spare entry");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top_queue.sv b/rtl/l2p_top_queue.sv
--- a/rtl/l2p_top_queue.sv	2026-12-25 10:35:26.223737152 +0000
+++ b/rtl/l2p_top_queue.sv	2026-12-25 10:35:26.412646945 +0000
@@ -65,4 +65,38 @@
     assign entry[i] = stored;
   end
 
+`ifndef SYNTHESIS
+  // Queue checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A push never finds the queue full, because the sender holds one credit
+  // for each entry
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(push && (count == COUNT_W'(DEPTH))))
+        else $error("BENCH FAIL assertion: queue pushed while full");
+      assert (!(pop && !head_valid))
+        else $error("BENCH FAIL assertion: queue popped while empty");
+    end
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/l2p_top_skid.sv b/rtl/l2p_top_skid.sv
--- a/rtl/l2p_top_skid.sv	2026-12-25 10:35:26.224128935 +0000
+++ b/rtl/l2p_top_skid.sv	2026-12-25 10:35:26.412899157 +0000
@@ -17,6 +17,7 @@
   output logic             head_valid,
   output logic             second_valid,
   output logic [WIDTH-1:0] head_data,
+  output logic [WIDTH-1:0] second_data,
   output logic [$clog2(DEPTH + 1)-1:0] occupancy
 );
 
@@ -33,6 +34,7 @@
   assign second_valid = (count > COUNT_W'(1));
   assign occupancy    = count;
   assign head_data  = entry[0];
+  assign second_data = entry[DEPTH > 1 ? 1 : 0];
 
   // Occupancy and ready
   always_ff @(posedge clk) begin
@@ -76,4 +78,34 @@
     assign entry[i] = stored;
   end
 
+`ifndef SYNTHESIS
+  // Protocol checks
+  // They start once reset has been high for four cycles, because a
+  // gate-level run of the other level starts this module from random
+  // values, and the reset synchronizer can pass a shorter pulse of them
+  // before the reset that clears the state.
+  logic       reset_seen;
+  logic [1:0] reset_cycles;
+
+  initial reset_seen   = 1'b0;
+  initial reset_cycles = 2'd0;
+
+  always @(posedge clk) begin
+    if (!reset) begin
+      reset_cycles <= 2'd0;
+    end else if (reset_cycles != 2'd3) begin
+      reset_cycles <= reset_cycles + 2'd1;
+    end else begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !reset) begin
+      assert (!(pop && !head_valid))
+        else $error("BENCH FAIL assertion: input buffer popped while empty");
+    end
+  end
+`endif
+
 endmodule
