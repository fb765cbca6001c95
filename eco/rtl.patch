diff -ruN a/rtl/l2p_slice.sv b/rtl/l2p_slice.sv
--- a/rtl/l2p_slice.sv	2026-12-23 01:06:11.901675573 +0000
+++ b/rtl/l2p_slice.sv	2026-12-23 01:06:11.909639973 +0000
@@ -127,6 +127,10 @@
   logic                   fetch_sent;
   logic [2:0]             fetch_sent_slot;
   row_write_t             fill_row;
+  logic [2:0]             fill_row_slot;
+  logic [127:0]           fill_merged;
+  row_write_t             fill_write;
+  logic                   fill_dirty;
   logic                   fill_done;
   logic [5:0]             fill_done_set;
   logic [2:0]             fill_done_way;
@@ -317,7 +321,7 @@
     .rewrite_valid         (rewrite_valid),
     .rewrite_set           (rewrite_set),
     .rewrite_take          (rewrite_take),
-    .fill_row              (fill_row),
+    .fill_row              (fill_write),
     .update_row            (update_row),
     .update_row_written    (update_row_written),
     .tag_write_valid       (tag_write_valid),
@@ -497,6 +501,7 @@
     .fill_beat       (fill_beat),
     .fill_data       (fill_data),
     .fill_row        (fill_row),
+    .fill_row_slot   (fill_row_slot),
     .fill_done       (fill_done),
     .fill_done_set   (fill_done_set),
     .fill_done_way   (fill_done_way)
@@ -543,9 +548,20 @@
     .read_live         (held_live),
     .read_codeword     (held_codeword),
     .release_entry     (held_release),
-    .release_index     (held_index)
+    .release_index     (held_index),
+    .fill_valid        (fill_row.valid),
+    .fill_slot         (fill_row_slot),
+    .fill_row          (fill_row.row),
+    .fill_data         (fill_row.data),
+    .fill_merged       (fill_merged),
+    .fill_complete     (fill_done),
+    .fill_dirty        (fill_dirty)
   );
 
+  // Fill row with its held UPDATEs merged, on its way to the data SRAMs
+  assign fill_write = '{valid: fill_row.valid, way: fill_row.way, set: fill_row.set,
+                        row: fill_row.row, data: fill_merged};
+
   l2p_slice_cache_state #(.WAYS(WAYS)) u_cache_state (
     .clk           (clk),
     .reset         (reset),
@@ -565,7 +581,8 @@
     .scan_dirty    (scan_dirty),
     .fill_done     (fill_done),
     .fill_set      (fill_done_set),
-    .fill_way      (fill_done_way)
+    .fill_way      (fill_done_way),
+    .fill_dirty    (fill_dirty)
   );
 
   // ==========================================================================
diff -ruN a/rtl/l2p_slice_cache_state.sv b/rtl/l2p_slice_cache_state.sv
--- a/rtl/l2p_slice_cache_state.sv	2026-12-23 01:06:11.901736923 +0000
+++ b/rtl/l2p_slice_cache_state.sv	2026-12-23 01:06:11.909706071 +0000
@@ -31,7 +31,8 @@
   // Fill completion
   input  logic            fill_done,
   input  logic [5:0]      fill_set,
-  input  logic [2:0]      fill_way
+  input  logic [2:0]      fill_way,
+  input  logic            fill_dirty
 );
 
   import l2p_slice_pkg::*;
@@ -63,7 +64,7 @@
     for (int w = 0; w < WAYS; w++) begin
       if (same_fill && fill_way == 3'(w)) begin
         next_valid[w] = 1'b1;
-        next_dirty[w] = 1'b0;
+        next_dirty[w] = fill_dirty;
       end
       if (same_resolve && resolve_way == 3'(w)) begin
         if (evict) begin
@@ -98,7 +99,7 @@
       for (int w = 0; w < WAYS; w++) begin
         if (fill_done && fill_way == 3'(w)) begin
           valid[fill_set][w] <= 1'b1;
-          dirty[fill_set][w] <= 1'b0;
+          dirty[fill_set][w] <= fill_dirty;
         end
         if (resolve_way == 3'(w)) begin
           if (evict) begin
diff -ruN a/rtl/l2p_slice_held_updates.sv b/rtl/l2p_slice_held_updates.sv
--- a/rtl/l2p_slice_held_updates.sv	2026-12-23 01:06:11.901777202 +0000
+++ b/rtl/l2p_slice_held_updates.sv	2026-12-23 01:06:11.909748309 +0000
@@ -25,11 +25,22 @@
   output logic        read_live,
   output logic [31:0] read_codeword,
   input  logic        release_entry,
-  input  logic [2:0]  release_index
+  input  logic [2:0]  release_index,
+
+  // Fill row merge and completion
+  input  logic         fill_valid,
+  input  logic [2:0]   fill_slot,
+  input  logic [1:0]   fill_row,
+  input  logic [127:0] fill_data,
+  output logic [127:0] fill_merged,
+  input  logic         fill_complete,
+  output logic         fill_dirty
 );
 
   logic [7:0]       used;
   logic [7:0]       live;
+  logic [7:0]       superseded;
+  logic [7:0]       merged;
   logic [7:0][2:0]  held_slot;
   logic [7:0][3:0]  held_entry;
   logic [7:0][31:0] held_codeword;
@@ -45,11 +56,45 @@
     end
   end
 
+  // Fill row match. Only live entries take part, and a live entry is always
+  // used. Several candidates of one entry are possible, but only the newest
+  // is not superseded, so each lane select is one-hot.
+  logic [7:0]       slot_match;
+  logic [7:0]       candidate;
+  logic [7:0]       completed;
+  logic [3:0][7:0]  lane_select;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      slot_match[i] = live[i] && held_slot[i] == fill_slot;
+      candidate[i]  = fill_valid && slot_match[i] && held_entry[i][3:2] == fill_row;
+      completed[i]  = fill_complete && slot_match[i] && (merged[i] || candidate[i]);
+      for (int lane = 0; lane < 4; lane++) begin
+        lane_select[lane][i] = candidate[i] && !superseded[i] && held_entry[i][1:0] == 2'(lane);
+      end
+    end
+  end
+
+  // Lane merge
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      fill_merged[32*lane +: 32] = |lane_select[lane] ? 32'd0 : fill_data[32*lane +: 32];
+      for (int i = 0; i < 8; i++) begin
+        fill_merged[32*lane +: 32] = fill_merged[32*lane +: 32]
+                                   | ({32{lane_select[lane][i]}} & held_codeword[i]);
+      end
+    end
+  end
+
+  assign fill_dirty = |completed;
+
   // Entry flags
   always_ff @(posedge clk) begin
     if (reset) begin
-      used <= '0;
-      live <= '0;
+      used       <= '0;
+      live       <= '0;
+      superseded <= '0;
+      merged     <= '0;
     end else begin
       for (int i = 0; i < 8; i++) begin
         if (release_entry && release_index == 3'(i)) begin
@@ -59,9 +104,20 @@
         if (cancel && used[i] && held_slot[i] == cancel_slot && held_entry[i] == cancel_entry) begin
           live[i] <= 1'b0;
         end
+        if (allocate && used[i] && held_slot[i] == allocate_slot && held_entry[i] == allocate_entry) begin
+          superseded[i] <= 1'b1;
+        end
+        if (candidate[i]) begin
+          merged[i] <= 1'b1;
+        end
+        if (completed[i]) begin
+          live[i] <= 1'b0;
+        end
         if (allocate && free_index == 3'(i)) begin
-          used[i] <= 1'b1;
-          live[i] <= 1'b1;
+          used[i]       <= 1'b1;
+          live[i]       <= 1'b1;
+          superseded[i] <= 1'b0;
+          merged[i]     <= 1'b0;
         end
       end
     end
diff -ruN a/rtl/l2p_slice_miss_slots.sv b/rtl/l2p_slice_miss_slots.sv
--- a/rtl/l2p_slice_miss_slots.sv	2026-12-23 01:06:11.902059783 +0000
+++ b/rtl/l2p_slice_miss_slots.sv	2026-12-23 01:06:11.910038942 +0000
@@ -61,6 +61,7 @@
 
   // Fill row register and completion
   output l2p_slice_pkg::row_write_t fill_row,
+  output logic [2:0]            fill_row_slot,
   output logic                  fill_done,
   output logic [5:0]            fill_done_set,
   output logic [2:0]            fill_done_way
@@ -111,6 +112,7 @@
   logic [127:0] fill_row_data;
 
   always_ff @(posedge fill_clock) begin
+    fill_row_slot  <= fill_slot;
     fill_row_way   <= slot_way[fill_slot];
     fill_row_set   <= slot_set[fill_slot];
     fill_row_index <= fill_beat;
