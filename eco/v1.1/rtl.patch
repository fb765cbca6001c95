diff -ruN a/rtl/l2p_top.sv b/rtl/l2p_top.sv
--- a/rtl/l2p_top.sv	2026-12-23 16:45:59.569096014 +0000
+++ b/rtl/l2p_top.sv	2026-12-23 16:45:59.574942022 +0000
@@ -76,6 +76,11 @@
   logic [11:0]                   advance_bucket;
   logic                          left_valid;
   logic                          left_phase;
+  logic                          drain_mark;
+  logic [1:0]                    drain_lane;
+  logic                          draining;
+  logic                          fence_mark;
+  logic                          fence_waiting;
 
   // Owner table entry access
   logic                          register_entry_request;
@@ -115,6 +120,8 @@
   logic [3:0]                    adv_done;
   logic [3:0]                    flush_start;
   logic [3:0]                    flush_busy;
+  logic [3:0]                    flush_mark;
+  logic [3:0]                    flush_draining;
   logic [3:0]                    rq_valid;
   logic [3:0][REQ_W-1:0]         rq_data;
   logic [3:0]                    rq_phase;
@@ -169,7 +176,8 @@
     .pop          (go),
     .head_valid   (head_valid),
     .second_valid (),
-    .head_data    (head_data)
+    .head_data    (head_data),
+    .occupancy    ()
   );
 
   // Hash stage
@@ -242,7 +250,12 @@
     .entry_value   (entry_value),
     .adv_done      (adv_done),
     .adv_valid     (adv_valid),
-    .adv_data      (adv_data)
+    .adv_data      (adv_data),
+    .drain_mark    (drain_mark),
+    .drain_lane    (drain_lane),
+    .draining      (draining),
+    .fence_mark    (fence_mark),
+    .fence_waiting (fence_waiting)
   );
 
   // ==========================================================================
@@ -302,6 +315,8 @@
     .entry_value    (entry_value),
     .flush_busy     (flush_busy),
     .flush_start    (flush_start),
+    .flush_mark     (flush_mark),
+    .flush_draining (flush_draining),
     .synced         (synced)
   );
 
@@ -337,7 +352,10 @@
     .mi_valid       (mi_valid),
     .mi_data        (mi_data),
     .mi_hash        (mi_hash),
-    .update_waiting (update_waiting)
+    .update_waiting (update_waiting),
+    .fence_mark     (fence_mark),
+    .fence_slice    (drain_lane),
+    .fence_waiting  (fence_waiting)
   );
 
   l2p_top_mapout u_mapout (
@@ -350,8 +368,13 @@
     .mo_credit    (mo_credit),
     .fab_mo_valid (fab_mo_valid),
     .fab_mo_ready (fab_mo_ready),
-    .fab_mo_data  (fab_mo_data),
-    .sync_sent    (sync_sent)
+    .fab_mo_data      (fab_mo_data),
+    .sync_sent        (sync_sent),
+    .advance_mark     (drain_mark),
+    .advance_lane     (drain_lane),
+    .advance_draining (draining),
+    .flush_mark       (flush_mark),
+    .flush_draining   (flush_draining)
   );
 
   // ==========================================================================
diff -ruN a/rtl/l2p_top_advance.sv b/rtl/l2p_top_advance.sv
--- a/rtl/l2p_top_advance.sv	2026-12-23 16:45:59.569174213 +0000
+++ b/rtl/l2p_top_advance.sv	2026-12-23 16:45:59.574997294 +0000
@@ -31,7 +31,16 @@
   // Owner rewrite command
   input  logic [3:0]              adv_done,
   output logic [3:0]              adv_valid,
-  output logic [3:0][ADV_W-1:0]   adv_data
+  output logic [3:0][ADV_W-1:0]   adv_data,
+
+  // Drain of the slice's map-out lane to the port
+  output logic                    drain_mark,
+  output logic [1:0]              drain_lane,
+  input  logic                    draining,
+
+  // UPDATEs taken before the rewrite
+  output logic                    fence_mark,
+  input  logic                    fence_waiting
 );
 
   // Enough for every lookup that four slices and the top can hold
@@ -42,7 +51,9 @@
     ADVANCE_SETTLE,
     ADVANCE_DRAIN,
     ADVANCE_READ,
-    ADVANCE_REWRITE
+    ADVANCE_REWRITE,
+    ADVANCE_PORT,
+    ADVANCE_FENCE
   } advance_state_t;
 
   advance_state_t           state;
@@ -52,6 +63,14 @@
 
   assign target = entry_bucket[11:10];
 
+  // The slice's map-out beats still in the top leave before busy clears
+  assign drain_mark = (state == ADVANCE_REWRITE) && done_seen[target];
+  assign drain_lane = target;
+
+  // UPDATEs that the slice has yet to take go ahead of the rewrite, so
+  // their write-throughs are queued before it
+  assign fence_mark = (state == ADVANCE_DRAIN) && (in_flight[!phase] == '0);
+
   // Lookups in flight by phase
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -99,6 +118,11 @@
         end
         ADVANCE_DRAIN: begin
           if (in_flight[!phase] == '0) begin
+            state <= ADVANCE_FENCE;
+          end
+        end
+        ADVANCE_FENCE: begin
+          if (!fence_waiting) begin
             state         <= ADVANCE_READ;
             entry_request <= 1'b1;
           end
@@ -112,6 +136,11 @@
         end
         ADVANCE_REWRITE: begin
           if (done_seen[target]) begin
+            state <= ADVANCE_PORT;
+          end
+        end
+        ADVANCE_PORT: begin
+          if (!draining) begin
             state <= ADVANCE_IDLE;
             busy  <= 1'b0;
           end
diff -ruN a/rtl/l2p_top_credit.sv b/rtl/l2p_top_credit.sv
--- a/rtl/l2p_top_credit.sv	2026-12-23 16:45:59.569220215 +0000
+++ b/rtl/l2p_top_credit.sv	2026-12-23 16:45:59.575049255 +0000
@@ -9,7 +9,8 @@
   input  logic reset,
   input  logic give,
   input  logic take,
-  output logic available
+  output logic available,
+  output logic [$clog2(DEPTH + 1)-1:0] taken_next
 );
 
   localparam int COUNT_W = $clog2(DEPTH + 1);
@@ -22,6 +23,10 @@
   // spending decision. A credit returning this cycle may be spent at once.
   assign available = (count > COUNT_W'(take_seen)) || give_seen;
 
+  // Credits out once this cycle's changes are counted
+  assign taken_next = COUNT_W'(DEPTH) - count - COUNT_W'(give_seen) + COUNT_W'(take_seen)
+                    - COUNT_W'(give) + COUNT_W'(take);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       give_seen <= 1'b0;
diff -ruN a/rtl/l2p_top_drain.sv b/rtl/l2p_top_drain.sv
--- a/rtl/l2p_top_drain.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/l2p_top_drain.sv	2026-12-23 16:45:59.575803527 +0000
@@ -0,0 +1,47 @@
+// ============================================================================
+// l2p_top_drain.sv : drain tracker of one map-out lane
+// ============================================================================
+
+module l2p_top_drain (
+  input  logic       clk,
+  input  logic       reset,
+
+  input  logic       mark,
+  input  logic [3:0] queue_count,
+  input  logic       pop,
+  input  logic [1:0] buffer_wait,
+  input  logic       transfer,
+  output logic       draining
+);
+
+  logic [3:0] queue_left;
+  logic [1:0] buffer_left;
+  logic [3:0] queue_next;
+
+  // The queue count reaches zero at the edge that pops the last counted
+  // beat, and the buffer count then takes that beat with the ones ahead.
+  assign queue_next = mark ? queue_count - 4'(pop) : queue_left - 4'(pop && queue_left != 4'd0);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      draining    <= 1'b0;
+      queue_left  <= '0;
+      buffer_left <= '0;
+    end else begin
+      if (mark || draining) begin
+        queue_left <= queue_next;
+      end
+      if (mark) begin
+        draining <= 1'b1;
+      end else if (draining && queue_left == 4'd0 && buffer_left == 2'd0) begin
+        draining <= 1'b0;
+      end
+      if ((mark || queue_left != 4'd0) && queue_next == 4'd0) begin
+        buffer_left <= buffer_wait;
+      end else if (buffer_left != 2'd0) begin
+        buffer_left <= buffer_left - 2'(transfer);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/l2p_top_fence.sv b/rtl/l2p_top_fence.sv
--- a/rtl/l2p_top_fence.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/l2p_top_fence.sv	2026-12-23 16:45:59.575750161 +0000
@@ -0,0 +1,47 @@
+// ============================================================================
+// l2p_top_fence.sv : map-in UPDATEs taken before an owner rewrite
+// ============================================================================
+
+module l2p_top_fence (
+  input  logic       clk,
+  input  logic       reset,
+
+  input  logic       mark,
+  input  logic [1:0] buffer_count,
+  input  logic       pop,
+  input  logic [2:0] credits_taken,
+  input  logic       give,
+  output logic       waiting
+);
+
+  logic [1:0] buffer_left;
+  logic [1:0] buffer_next;
+  logic [2:0] credit_left;
+
+  // The input buffer is first in, first out, so once its beats of the mark
+  // have gone, the slice's update queue holds every UPDATE of them.
+  assign buffer_next = mark ? buffer_count - 2'(pop) : buffer_left - 2'(pop && buffer_left != 2'd0);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      waiting     <= 1'b0;
+      buffer_left <= '0;
+      credit_left <= '0;
+    end else begin
+      if (mark || waiting) begin
+        buffer_left <= buffer_next;
+      end
+      if (mark) begin
+        waiting <= 1'b1;
+      end else if (waiting && buffer_left == 2'd0 && credit_left == 3'd0) begin
+        waiting <= 1'b0;
+      end
+      if ((mark || buffer_left != 2'd0) && buffer_next == 2'd0) begin
+        credit_left <= credits_taken;
+      end else if (credit_left != 3'd0) begin
+        credit_left <= credit_left - 3'(give);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/l2p_top_hash_stage.sv b/rtl/l2p_top_hash_stage.sv
--- a/rtl/l2p_top_hash_stage.sv	2026-12-23 16:45:59.569264629 +0000
+++ b/rtl/l2p_top_hash_stage.sv	2026-12-23 16:45:59.575101212 +0000
@@ -83,8 +83,9 @@
       .clk       (clk),
       .reset     (reset),
       .give      (lk_credit[k]),
-      .take      (take[k]),
-      .available (credit_available[k])
+      .take       (take[k]),
+      .available  (credit_available[k]),
+      .taken_next ()
     );
   end
 
diff -ruN a/rtl/l2p_top_mapin.sv b/rtl/l2p_top_mapin.sv
--- a/rtl/l2p_top_mapin.sv	2026-12-23 16:45:59.569309250 +0000
+++ b/rtl/l2p_top_mapin.sv	2026-12-23 16:45:59.575145880 +0000
@@ -25,7 +25,12 @@
   output logic [3:0][33:0]          mi_hash,
 
   // Lookup hold while an UPDATE waits
-  output logic                      update_waiting
+  output logic                      update_waiting,
+
+  // UPDATEs taken before an owner rewrite
+  input  logic                      fence_mark,
+  input  logic [1:0]                fence_slice,
+  output logic                      fence_waiting
 );
 
   logic              head_valid;
@@ -43,6 +48,8 @@
   logic              fill_taken;
   logic [3:0]        credit_available;
   logic [3:0]        forward;
+  logic [1:0]        buffer_count;
+  logic [3:0][2:0]   credits_taken;
 
   // Input buffer
   l2p_top_skid #(
@@ -59,7 +66,8 @@
     .pop          (pop),
     .head_valid   (head_valid),
     .second_valid (second_valid),
-    .head_data    (head)
+    .head_data    (head),
+    .occupancy    (buffer_count)
   );
 
   // Head decode
@@ -110,8 +118,9 @@
       .clk       (clk),
       .reset     (reset),
       .give      (mi_credit[k]),
-      .take      (forward[k] && is_update),
-      .available (credit_available[k])
+      .take       (forward[k] && is_update),
+      .available  (credit_available[k]),
+      .taken_next (credits_taken[k])
     );
 
     // Stage register beside the slice
@@ -139,6 +148,18 @@
     assign mi_hash[k] = stored_hash;
   end
 
+  // UPDATEs of the rewritten slice taken from the fabric before the mark
+  l2p_top_fence u_fence (
+    .clk           (clk),
+    .reset         (reset),
+    .mark          (fence_mark),
+    .buffer_count  (buffer_count),
+    .pop           (pop),
+    .credits_taken (credits_taken[fence_slice]),
+    .give          (mi_credit[fence_slice]),
+    .waiting       (fence_waiting)
+  );
+
   // Sync after a core reset
   // An echo counts only once this block has sent its own SYNC to that
   // controller, because an earlier echo answers a SYNC from before the reset.
diff -ruN a/rtl/l2p_top_mapout.sv b/rtl/l2p_top_mapout.sv
--- a/rtl/l2p_top_mapout.sv	2026-12-23 16:45:59.569363539 +0000
+++ b/rtl/l2p_top_mapout.sv	2026-12-23 16:45:59.575697939 +0000
@@ -21,7 +21,14 @@
   output logic [BEAT_W-1:0]         fab_mo_data,
 
   // SYNC beats sent since the core reset
-  output logic [CONTROLLERS-1:0]    sync_sent
+  output logic [CONTROLLERS-1:0]    sync_sent,
+
+  // Lanes drained to the port
+  input  logic                      advance_mark,
+  input  logic [1:0]                advance_lane,
+  output logic                      advance_draining,
+  input  logic [3:0]                flush_mark,
+  output logic [3:0]                flush_draining
 );
 
   logic [3:0]             head_valid;
@@ -45,6 +52,10 @@
   logic                   choice_valid;
   logic [1:0]             choice;
   logic [1:0]             last_choice;
+  logic [3:0][3:0]        occupancy;
+  logic                   transfer;
+  logic [3:0][1:0]        behind;
+  logic [3:0][1:0]        behind_next;
 
   assign syncing      = !sync_count[4];
   assign push         = space && (syncing || selected);
@@ -64,7 +75,8 @@
       .push_data  ({mo_last[k], mo_data[k]}),
       .pop        (pop[k]),
       .head_valid (head_valid[k]),
-      .head_data  (head[k])
+      .head_data  (head[k]),
+      .occupancy  (occupancy[k])
     );
 
     assign pop[k] = sending && (selected_slice == 2'(k));
@@ -161,4 +173,56 @@
     .out_data  (fab_mo_data)
   );
 
+  // Transfers that each lane's newest beat in the output buffer still needs
+  // The port's ready reaches only the output buffer, so transfers are
+  // counted a cycle late, from a register. A popped beat counts the beat
+  // ahead of it and itself from its own cycle on. SYNC and other lanes'
+  // beats pushed after it are not counted.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      transfer <= 1'b0;
+    end else begin
+      transfer <= fab_mo_valid && fab_mo_ready;
+    end
+  end
+
+  for (genvar k = 0; k < 4; k++) begin : g_behind
+    assign behind_next[k] = pop[k] ? 2'd1 + 2'(fab_mo_valid) : behind[k] - 2'(transfer && behind[k] != 2'd0);
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        behind[k] <= '0;
+      end else begin
+        behind[k] <= behind_next[k];
+      end
+    end
+  end
+
+  // Drain trackers
+  // Each counts the beats of one lane that were in the top at its mark, up
+  // to their transfer on the port.
+  l2p_top_drain u_advance_drain (
+    .clk          (clk),
+    .reset        (reset),
+    .mark         (advance_mark),
+    .queue_count  (occupancy[advance_lane]),
+    .pop          (pop[advance_lane]),
+    .buffer_wait  (behind_next[advance_lane]),
+    .transfer     (transfer),
+    .draining     (advance_draining)
+  );
+
+  for (genvar k = 0; k < 4; k++) begin : g_flush
+    l2p_top_drain u_drain (
+      .clk          (clk),
+      .reset        (reset),
+      .mark         (flush_mark[k]),
+      .queue_count  (occupancy[k]),
+      .pop          (pop[k]),
+      .buffer_wait  (behind_next[k]),
+      .transfer     (transfer),
+      .draining     (flush_draining[k])
+    );
+  end
+
 endmodule
diff -ruN a/rtl/l2p_top_queue.sv b/rtl/l2p_top_queue.sv
--- a/rtl/l2p_top_queue.sv	2026-12-23 16:45:59.569581295 +0000
+++ b/rtl/l2p_top_queue.sv	2026-12-23 16:45:59.575334462 +0000
@@ -13,7 +13,8 @@
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
   output logic             head_valid,
-  output logic [WIDTH-1:0] head_data
+  output logic [WIDTH-1:0] head_data,
+  output logic [$clog2(DEPTH + 1)-1:0] occupancy
 );
 
   localparam int POINTER_W = $clog2(DEPTH);
@@ -25,6 +26,7 @@
   logic [WIDTH-1:0]     entry [DEPTH];
 
   assign head_valid = (count != '0);
+  assign occupancy  = count;
   assign head_data  = entry[read_pointer];
 
   // Pointers and occupancy
diff -ruN a/rtl/l2p_top_regs.sv b/rtl/l2p_top_regs.sv
--- a/rtl/l2p_top_regs.sv	2026-12-23 16:45:59.569631317 +0000
+++ b/rtl/l2p_top_regs.sv	2026-12-23 16:45:59.575379801 +0000
@@ -42,6 +42,8 @@
   // Flush and sync
   input  logic [3:0]             flush_busy,
   output logic [3:0]             flush_start,
+  output logic [3:0]             flush_mark,
+  input  logic [3:0]             flush_draining,
   input  logic [CONTROLLERS-1:0] synced
 );
 
@@ -82,7 +84,7 @@
   logic [31:0]   read_value;
 
   assign restored = epoch_written && pointer_written && handover_written;
-  assign flushing = (|flush_pending) || (|flush_busy_seen);
+  assign flushing = (|flush_pending) || (|flush_busy_seen) || (|flush_draining);
   assign flip     = (pointer == LAST_BUCKET_END) && (handover == LAST_BUCKET_END);
 
   // Access decode
@@ -239,6 +241,10 @@
   end
 
   // Flush start and status
+  // A slice's flush has left the slice once its busy falls, and its beats in
+  // the top are then followed to the port.
+  assign flush_mark = flush_busy_seen & ~flush_busy;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       flush_start     <= '0;
diff -ruN a/rtl/l2p_top_request.sv b/rtl/l2p_top_request.sv
--- a/rtl/l2p_top_request.sv	2026-12-23 16:45:59.569685652 +0000
+++ b/rtl/l2p_top_request.sv	2026-12-23 16:45:59.575432452 +0000
@@ -49,7 +49,8 @@
       .push_data  ({rq_phase[k], rq_data[k]}),
       .pop        (pop[k]),
       .head_valid (head_valid[k]),
-      .head_data  (head[k])
+      .head_data  (head[k]),
+      .occupancy  ()
     );
 
     assign pop[k] = push && (grant == 2'(k));
diff -ruN a/rtl/l2p_top_skid.sv b/rtl/l2p_top_skid.sv
--- a/rtl/l2p_top_skid.sv	2026-12-23 16:45:59.569777303 +0000
+++ b/rtl/l2p_top_skid.sv	2026-12-23 16:45:59.575542545 +0000
@@ -16,7 +16,8 @@
   input  logic             pop,
   output logic             head_valid,
   output logic             second_valid,
-  output logic [WIDTH-1:0] head_data
+  output logic [WIDTH-1:0] head_data,
+  output logic [$clog2(DEPTH + 1)-1:0] occupancy
 );
 
   localparam int COUNT_W = $clog2(DEPTH + 1);
@@ -30,6 +31,7 @@
   assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);
   assign head_valid   = (count != '0);
   assign second_valid = (count > COUNT_W'(1));
+  assign occupancy    = count;
   assign head_data  = entry[0];
 
   // Occupancy and ready
