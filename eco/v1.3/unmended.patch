diff -ruN a/rtl/l2p_slice.sv b/rtl/l2p_slice.sv
--- a/rtl/l2p_slice.sv	2026-12-25 08:31:38.728832449 +0000
+++ b/rtl/l2p_slice.sv	2026-12-25 08:31:38.740901119 +0000
@@ -666,9 +666,6 @@
     .rewrite_bucket    (rewrite_bucket),
     .rewrite_take      (rewrite_take),
     .rewrite_resolved  (rewrite_done),
-    .slot_state        (slot_state),
-    .slot_set          (slot_set),
-    .slot_tag          (slot_tag),
     .write_back_active (!write_back_idle),
     .write_back_set    (write_back_set),
     .write_back_bucket (victim_tag[27:24]),
diff -ruN a/rtl/l2p_slice_owner_rewrite.sv b/rtl/l2p_slice_owner_rewrite.sv
--- a/rtl/l2p_slice_owner_rewrite.sv	2026-12-25 08:31:38.727215681 +0000
+++ b/rtl/l2p_slice_owner_rewrite.sv	2026-12-25 08:31:38.732878375 +0000
@@ -2,9 +2,7 @@
 // l2p_slice_owner_rewrite.sv : owner rewrite request and completion
 // ============================================================================
 
-module l2p_slice_owner_rewrite
-  import l2p_slice_pkg::*;
-(
+module l2p_slice_owner_rewrite (
   input  logic        clk,
   input  logic        reset,
 
@@ -21,11 +19,6 @@
   input  logic        rewrite_take,
   input  logic        rewrite_resolved,
 
-  // Miss slots
-  input  slot_state_t [7:0] slot_state,
-  input  logic [7:0][5:0]   slot_set,
-  input  logic [7:0][27:0]  slot_tag,
-
   // Write-back engine and map-out queue
   input  logic        write_back_active,
   input  logic [5:0]  write_back_set,
@@ -39,23 +32,11 @@
   logic       draining;
   logic [3:0] drain_count;
   logic       write_back_blocks;
-  logic [7:0] slot_blocks;
 
   // A write-back of the bucket in progress leaves under its old owner first
   assign write_back_blocks = write_back_active && write_back_set == rewrite_set
                            && write_back_bucket == rewrite_bucket;
-
-  // Every UPDATE of the bucket that the slice has taken is applied first: a
-  // slot of the bucket is idle only once its fill is written and its hold
-  // list has replayed, held UPDATEs included
-  always_comb begin
-    for (int k = 0; k < 8; k++) begin
-      slot_blocks[k] = slot_state[k] != SLOT_IDLE && slot_set[k] == rewrite_set
-                    && slot_tag[k][27:24] == rewrite_bucket;
-    end
-  end
-
-  assign rewrite_valid = pending && !waiting && !write_back_blocks && slot_blocks == '0;
+  assign rewrite_valid     = pending && !waiting && !write_back_blocks;
 
   // Request
   always_ff @(posedge clk) begin
diff -ruN a/rtl/l2p_top_mapin.sv b/rtl/l2p_top_mapin.sv
--- a/rtl/l2p_top_mapin.sv	2026-12-25 08:31:38.728782315 +0000
+++ b/rtl/l2p_top_mapin.sv	2026-12-25 08:31:38.743487232 +0000
@@ -210,33 +210,12 @@
   );
 
   // Sync after a core reset
-  // An echo counts only if this block had sent its own SYNC to that
-  // controller by the edge that transferred the echo, because an earlier
-  // echo answers a SYNC from before the reset. sync_sent holds the SYNCs
-  // transferred up to the last edge, so it judges each beat in its first
-  // cycle in the buffer, and the judgement is kept while the beat waits.
-  logic head_fresh;
-  logic second_fresh;
-  logic head_fresh_kept;
-  logic second_fresh_kept;
-
-  assign head_fresh   = head_age == '0 ? sync_sent[controller] : head_fresh_kept;
-  assign second_fresh = second_age == '0 ? sync_sent[second[139:136]] : second_fresh_kept;
-
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      head_fresh_kept   <= 1'b0;
-      second_fresh_kept <= 1'b0;
-    end else begin
-      head_fresh_kept   <= pop ? second_fresh : head_fresh;
-      second_fresh_kept <= second_fresh;
-    end
-  end
-
+  // An echo counts only once this block has sent its own SYNC to that
+  // controller, because an earlier echo answers a SYNC from before the reset.
   always_ff @(posedge clk) begin
     if (reset) begin
       synced <= '0;
-    end else if (head_valid && is_echo && head_fresh) begin
+    end else if (head_valid && is_echo && sync_sent[controller]) begin
       synced[controller] <= 1'b1;
     end
   end
