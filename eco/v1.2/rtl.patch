diff -ruN a/rtl/l2p_slice.sv b/rtl/l2p_slice.sv
--- a/rtl/l2p_slice.sv	2026-12-24 05:40:01.221476088 +0000
+++ b/rtl/l2p_slice.sv	2026-12-24 05:40:14.456008662 +0000
@@ -139,6 +139,7 @@
   logic                   append;
   logic [2:0]             append_slot;
   hold_entry_t            append_entry;
+  node_kind_t             append_kind;
   logic [7:0]             hold_free;
   logic [7:0]             list_empty;
   logic [7:0]             replay_ready;
@@ -148,6 +149,7 @@
   logic                   replay_valid;
   logic [2:0]             replay_slot;
   hold_entry_t            replay_entry;
+  node_kind_t             replay_kind;
   logic                   replay_take;
 
   // Held updates
@@ -160,6 +162,15 @@
   logic                   held_live;
   logic [31:0]            held_codeword;
 
+  // Spilled UPDATEs
+  logic                   held_spilled;
+  logic                   resolve_free_any;
+  logic                   resolve_live;
+  logic [31:0]            resolve_codeword;
+  logic                   issue_pop_blocked;
+  logic                   issue_flush_valid;
+  logic                   issue_rewrite_valid;
+
   // Cache state
   logic [WAYS-1:0]        issued_valid;
   logic [5:0]             issue_set;
@@ -307,18 +318,18 @@
     .victim_valid          (victim_valid),
     .victim_slot           (victim_slot),
     .hold_free             (hold_free),
-    .pop_blocked           (pop_blocked),
+    .pop_blocked           (issue_pop_blocked),
     .write_back_idle       (write_back_idle),
     .write_back_read_valid (write_back_read_valid),
     .write_back_set        (write_back_set),
     .write_back_way        (write_back_read_way),
     .write_back_row        (write_back_row),
     .write_back_read_take  (write_back_read_take),
-    .flush_valid           (flush_valid),
+    .flush_valid           (issue_flush_valid),
     .flush_set             (scan_set),
     .flush_way             (flush_way),
     .flush_take            (flush_take),
-    .rewrite_valid         (rewrite_valid),
+    .rewrite_valid         (issue_rewrite_valid),
     .rewrite_set           (rewrite_set),
     .rewrite_take          (rewrite_take),
     .fill_row              (fill_write),
@@ -419,10 +430,10 @@
     .append                (append),
     .append_slot           (append_slot),
     .append_entry          (append_entry),
-    .held_free_any         (held_free_any),
+    .held_free_any         (resolve_free_any),
     .held_free_index       (held_free_index),
-    .held_live             (held_live),
-    .held_codeword         (held_codeword),
+    .held_live             (resolve_live),
+    .held_codeword         (resolve_codeword),
     .held_allocate         (held_allocate),
     .held_cancel           (held_cancel),
     .held_release          (held_release),
@@ -514,21 +525,24 @@
   end
 
   l2p_slice_hold_lists u_hold_lists (
-    .clk          (clk),
-    .reset        (reset),
-    .append       (append),
-    .append_slot  (append_slot),
-    .append_entry (append_entry),
-    .free_count   (hold_free),
-    .list_empty   (list_empty),
-    .replay_ready (replay_ready),
-    .pop          (pop),
-    .pop_slot     (pop_slot),
-    .pop_blocked  (pop_blocked),
-    .replay_valid (replay_valid),
-    .replay_slot  (replay_slot),
-    .replay_entry (replay_entry),
-    .replay_take  (replay_take)
+    .clk             (clk),
+    .reset           (reset),
+    .append          (append),
+    .append_slot     (append_slot),
+    .append_entry    (append_entry),
+    .append_codeword (update_head.codeword),
+    .append_kind     (append_kind),
+    .free_count      (hold_free),
+    .list_empty      (list_empty),
+    .replay_ready    (replay_ready),
+    .pop             (pop),
+    .pop_slot        (pop_slot),
+    .pop_blocked     (pop_blocked),
+    .replay_valid    (replay_valid),
+    .replay_slot     (replay_slot),
+    .replay_entry    (replay_entry),
+    .replay_kind     (replay_kind),
+    .replay_take     (replay_take)
   );
 
   l2p_slice_held_updates u_held_updates (
@@ -541,6 +555,7 @@
     .allocate_slot     (append_slot),
     .allocate_entry    (update_head.entry),
     .allocate_codeword (update_head.codeword),
+    .spilled           (held_spilled),
     .cancel            (held_cancel),
     .cancel_slot       (append_slot),
     .cancel_entry      (update_head.entry),
@@ -558,6 +573,45 @@
     .fill_dirty        (fill_dirty)
   );
 
+  // Spilled UPDATEs, lookup room, flush and owner rewrite waits
+  l2p_slice_spill u_spill (
+    .clk                   (clk),
+    .reset                 (reset),
+    .issued_op             (issued.op),
+    .resolve               (resolve),
+    .slot_state            (slot_state),
+    .slot_set              (slot_set),
+    .slot_tag              (slot_tag),
+    .slot_way              (slot_way),
+    .resolve_slot_match    (resolve_slot_match),
+    .resolve_same_as_ahead (resolve_same_as_ahead),
+    .free_slot             (free_slot),
+    .allocate              (allocate),
+    .append                (append),
+    .append_slot           (append_slot),
+    .drop                  (drop),
+    .hold_free             (hold_free),
+    .pop_blocked           (pop_blocked),
+    .replay_kind           (replay_kind),
+    .append_kind           (append_kind),
+    .held_free_any         (held_free_any),
+    .held_live             (held_live),
+    .held_codeword         (held_codeword),
+    .held_spilled          (held_spilled),
+    .resolve_free_any      (resolve_free_any),
+    .resolve_live          (resolve_live),
+    .resolve_codeword      (resolve_codeword),
+    .flush_valid           (flush_valid),
+    .flush_set             (scan_set),
+    .flush_way             (flush_way),
+    .rewrite_valid         (rewrite_valid),
+    .rewrite_set           (rewrite_set),
+    .rewrite_bucket        (rewrite_bucket),
+    .issue_pop_blocked     (issue_pop_blocked),
+    .issue_flush_valid     (issue_flush_valid),
+    .issue_rewrite_valid   (issue_rewrite_valid)
+  );
+
   // Fill row with its held UPDATEs merged, on its way to the data SRAMs
   assign fill_write = '{valid: fill_row.valid, way: fill_row.way, set: fill_row.set,
                         row: fill_row.row, data: fill_merged};
diff -ruN a/rtl/l2p_slice_held_updates.sv b/rtl/l2p_slice_held_updates.sv
--- a/rtl/l2p_slice_held_updates.sv	2026-12-24 05:40:01.220612698 +0000
+++ b/rtl/l2p_slice_held_updates.sv	2026-12-24 05:40:01.225030554 +0000
@@ -14,6 +14,7 @@
   input  logic [2:0]  allocate_slot,
   input  logic [3:0]  allocate_entry,
   input  logic [31:0] allocate_codeword,
+  input  logic        spilled,
 
   // Cancel older UPDATEs of one entry
   input  logic        cancel,
@@ -45,6 +46,14 @@
   logic [7:0][3:0]  held_entry;
   logic [7:0][31:0] held_codeword;
 
+  // An UPDATE held in its hold list node takes no entry, and the replay of
+  // such a node releases none.
+  logic take;
+  logic release_now;
+
+  assign take        = allocate && !spilled;
+  assign release_now = release_entry && !spilled;
+
   // Free entry
   always_comb begin
     free_any   = ~&used;
@@ -97,14 +106,14 @@
       merged     <= '0;
     end else begin
       for (int i = 0; i < 8; i++) begin
-        if (release_entry && release_index == 3'(i)) begin
+        if (release_now && release_index == 3'(i)) begin
           used[i] <= 1'b0;
           live[i] <= 1'b0;
         end
         if (cancel && used[i] && held_slot[i] == cancel_slot && held_entry[i] == cancel_entry) begin
           live[i] <= 1'b0;
         end
-        if (allocate && used[i] && held_slot[i] == allocate_slot && held_entry[i] == allocate_entry) begin
+        if (take && used[i] && held_slot[i] == allocate_slot && held_entry[i] == allocate_entry) begin
           superseded[i] <= 1'b1;
         end
         if (candidate[i]) begin
@@ -113,7 +122,7 @@
         if (completed[i]) begin
           live[i] <= 1'b0;
         end
-        if (allocate && free_index == 3'(i)) begin
+        if (take && free_index == 3'(i)) begin
           used[i]       <= 1'b1;
           live[i]       <= 1'b1;
           superseded[i] <= 1'b0;
@@ -129,7 +138,7 @@
 
     l2p_clock_gate u_entry_gate (
       .clk     (clk),
-      .enable  (allocate && free_index == 3'(i)),
+      .enable  (take && free_index == 3'(i)),
       .scan_en (scan_en),
       .gclk    (entry_clock)
     );
diff -ruN a/rtl/l2p_slice_hold_lists.sv b/rtl/l2p_slice_hold_lists.sv
--- a/rtl/l2p_slice_hold_lists.sv	2026-12-24 05:40:01.220677279 +0000
+++ b/rtl/l2p_slice_hold_lists.sv	2026-12-24 05:40:01.224168147 +0000
@@ -10,6 +10,8 @@
   input  logic                      append,
   input  logic [2:0]                append_slot,
   input  l2p_slice_pkg::hold_entry_t append_entry,
+  input  logic [31:0]               append_codeword,
+  input  l2p_slice_pkg::node_kind_t  append_kind,
   output logic [7:0]                free_count,
   output logic [7:0]                list_empty,
 
@@ -23,6 +25,7 @@
   output logic                      replay_valid,
   output logic [2:0]                replay_slot,
   output l2p_slice_pkg::hold_entry_t replay_entry,
+  output l2p_slice_pkg::node_kind_t  replay_kind,
   input  logic                      replay_take
 );
 
@@ -66,10 +69,12 @@
     new_index = {group, member};
   end
 
-  // Entry write, one cycle after the append
+  // Entry write, one cycle after the append. A spilled UPDATE's node carries
+  // its codeword in the buffer and lookup fields.
   logic        write_valid;
   logic [6:0]  write_index;
   hold_entry_t write_entry;
+  node_kind_t  write_kind;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -82,7 +87,8 @@
   always_ff @(posedge clk) begin
     if (append) begin
       write_index <= new_index;
-      write_entry <= append_entry;
+      write_entry <= append_kind.spilled ? spill_entry(append_entry, append_codeword) : append_entry;
+      write_kind  <= append_kind;
     end
   end
 
@@ -146,7 +152,7 @@
   hold_word_t  sram_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  assign sram_wdata = '{spare: '0, entry: write_entry};
+  assign sram_wdata = '{spare: '0, kind: write_kind, entry: write_entry};
 
   l2p_ram_128x64 u_hold_ram (
     .clk   (clk),
@@ -217,12 +223,14 @@
 
   logic [1:0][2:0]   buffer_slot;
   hold_entry_t [1:0] buffer_entry;
+  node_kind_t [1:0]  buffer_kind;
   logic              buffer_push;
 
   assign buffer_push  = read_pending;
   assign replay_valid = buffer_count != 2'd0;
   assign replay_slot  = buffer_slot[0];
   assign replay_entry = buffer_entry[0];
+  assign replay_kind  = buffer_kind[0];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -236,14 +244,17 @@
     if (replay_take) begin
       buffer_slot[0]  <= buffer_slot[1];
       buffer_entry[0] <= buffer_entry[1];
+      buffer_kind[0]  <= buffer_kind[1];
     end
     if (buffer_push) begin
       if (replay_take ? buffer_count == 2'd1 : buffer_count == 2'd0) begin
         buffer_slot[0]  <= read_slot;
         buffer_entry[0] <= sram_rdata.entry;
+        buffer_kind[0]  <= sram_rdata.kind;
       end else begin
         buffer_slot[1]  <= read_slot;
         buffer_entry[1] <= sram_rdata.entry;
+        buffer_kind[1]  <= sram_rdata.kind;
       end
     end
   end
diff -ruN a/rtl/l2p_slice_pkg.sv b/rtl/l2p_slice_pkg.sv
--- a/rtl/l2p_slice_pkg.sv	2026-12-24 05:40:01.220845355 +0000
+++ b/rtl/l2p_slice_pkg.sv	2026-12-24 05:40:01.224234090 +0000
@@ -53,9 +53,18 @@
     lookup_t     lookup;
   } hold_entry_t;
 
+  // Kind of a hold list node beside its entry. A spilled node holds an
+  // UPDATE's entry index and codeword, and an early one was spilled while
+  // its slot was pending.
+  typedef struct packed {
+    logic        early;
+    logic        spilled;
+  } node_kind_t;
+
   // Hold SRAM word
   typedef struct packed {
-    logic [26:0] spare;
+    logic [24:0] spare;
+    node_kind_t  kind;
     hold_entry_t entry;
   } hold_word_t;
 
@@ -115,6 +124,28 @@
   } row_write_t;
 
   // ==========================================================================
+  // Spilled UPDATE node
+  // ==========================================================================
+
+  // The codeword takes the buffer index and every lookup field but the entry
+  /* verilator lint_off UNUSEDSIGNAL */
+  function automatic logic [31:0] spill_codeword(input logic [2:0] buffer, input lookup_t lookup);
+  /* verilator lint_on UNUSEDSIGNAL */
+    return {buffer, lookup.phase, lookup.opcode, lookup.tag, lookup.owner};
+  endfunction
+
+  function automatic hold_entry_t spill_entry(input hold_entry_t entry, input logic [31:0] codeword);
+    hold_entry_t spilled;
+    spilled               = entry;
+    spilled.buffer        = codeword[31:29];
+    spilled.lookup.phase  = codeword[28];
+    spilled.lookup.opcode = codeword[27:20];
+    spilled.lookup.tag    = codeword[19:4];
+    spilled.lookup.owner  = codeword[3:0];
+    return spilled;
+  endfunction
+
+  // ==========================================================================
   // Tree pseudo-LRU over eight leaves
   // ==========================================================================
 
diff -ruN a/rtl/l2p_slice_spill.sv b/rtl/l2p_slice_spill.sv
--- a/rtl/l2p_slice_spill.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/l2p_slice_spill.sv	2026-12-24 05:40:14.455738244 +0000
@@ -0,0 +1,269 @@
+// ============================================================================
+// l2p_slice_spill.sv : spilled UPDATEs, flush and owner rewrite waits
+// ============================================================================
+
+module l2p_slice_spill (
+  input  logic                             clk,
+  input  logic                             reset,
+
+  // Pipeline
+  input  l2p_slice_pkg::operation_t        issued_op,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  l2p_slice_pkg::operation_word_t   resolve,
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  // Miss slots
+  input  l2p_slice_pkg::slot_state_t [7:0] slot_state,
+  input  logic [7:0][5:0]                  slot_set,
+  input  logic [7:0][27:0]                 slot_tag,
+  input  logic [7:0][2:0]                  slot_way,
+
+  // Resolve stage
+  input  logic [7:0]                       resolve_slot_match,
+  input  logic                             resolve_same_as_ahead,
+  input  logic [2:0]                       free_slot,
+  input  logic                             allocate,
+  input  logic                             append,
+  input  logic [2:0]                       append_slot,
+  input  logic                             drop,
+
+  // Hold lists
+  input  logic [7:0]                       hold_free,
+  input  logic                             pop_blocked,
+  input  l2p_slice_pkg::node_kind_t        replay_kind,
+  output l2p_slice_pkg::node_kind_t        append_kind,
+
+  // Held updates
+  input  logic                             held_free_any,
+  input  logic                             held_live,
+  input  logic [31:0]                      held_codeword,
+  output logic                             held_spilled,
+
+  // Resolve stage view of the held updates
+  output logic                             resolve_free_any,
+  output logic                             resolve_live,
+  output logic [31:0]                      resolve_codeword,
+
+  // Flush scan
+  input  logic                             flush_valid,
+  input  logic [5:0]                       flush_set,
+  input  logic [2:0]                       flush_way,
+
+  // Owner rewrite
+  input  logic                             rewrite_valid,
+  input  logic [5:0]                       rewrite_set,
+  input  logic [3:0]                       rewrite_bucket,
+
+  // Issue stage view
+  output logic                             issue_pop_blocked,
+  output logic                             issue_flush_valid,
+  output logic                             issue_rewrite_valid
+);
+
+  import l2p_slice_pkg::*;
+
+  logic [7:0]       slot_spilled;
+  logic [7:0][15:0] kill_mask;
+  logic [7:0][6:0]  early_count;
+
+  // ==========================================================================
+  // Node kind through the read pipeline
+  // ==========================================================================
+
+  // The replay buffer head is the node that a replay takes, so its kind is
+  // registered every cycle and counts only beside a replayed UPDATE.
+  node_kind_t issued_kind;
+  node_kind_t resolve_kind;
+  logic       spilled_replay;
+
+  always_ff @(posedge clk) begin
+    issued_kind  <= replay_kind;
+    resolve_kind <= issued_kind;
+  end
+
+  assign spilled_replay = resolve.op == OP_REPLAY_UPDATE && resolve_kind.spilled;
+
+  // ==========================================================================
+  // Open slot and kill bit of the resolve stage's entry
+  // ==========================================================================
+
+  // The slot match is formed again as the resolve stage forms it, to keep
+  // the slot number's encoder out of the path to the hold decision. At most
+  // one open slot holds a segment, so the match picks the kill bit and the
+  // spilled flag directly.
+  logic       allocated;
+  logic [2:0] allocated_slot;
+  logic [7:0] slot_match;
+  logic [7:0] entry_killed;
+  logic       killed_update;
+  logic       killed_replay;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      allocated <= 1'b0;
+    end else begin
+      allocated <= allocate;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    allocated_slot <= free_slot;
+  end
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      if (allocated && allocated_slot == 3'(k)) begin
+        slot_match[k] = resolve_same_as_ahead;
+      end else begin
+        slot_match[k] = resolve_slot_match[k] && slot_state[k] != SLOT_IDLE;
+      end
+      entry_killed[k] = kill_mask[k][resolve.lookup.entry];
+    end
+  end
+
+  assign killed_update = |(slot_match & entry_killed);
+  assign killed_replay = entry_killed[resolve.slot];
+
+  // ==========================================================================
+  // UPDATE of an open slot
+  // ==========================================================================
+
+  // The resolve stage holds an UPDATE of an open slot while its buffer input
+  // is set and a node is free. Driven with "entry not killed", it also holds
+  // the UPDATE when the buffer is full or the slot has spilled, and a killed
+  // entry is written through or waits as if no node were free. Only a slot
+  // that has spilled has kills, so a buffered UPDATE is never refused.
+  logic [7:0] slot_pending;
+  logic       buffer_room;
+  logic       spill_now;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      slot_pending[k] = slot_state[k] != SLOT_REPLAY;
+    end
+  end
+
+  assign resolve_free_any = !killed_update;
+  assign buffer_room      = held_free_any && (slot_match & slot_spilled) == '0;
+  assign spill_now        = resolve.op == OP_UPDATE && !buffer_room;
+
+  assign held_spilled = spill_now || spilled_replay;
+
+  assign append_kind  = '{early:   spill_now && (slot_match & slot_pending) != '0,
+                          spilled: spill_now};
+
+  // ==========================================================================
+  // Replay of a spilled node
+  // ==========================================================================
+
+  // The node's codeword rides in the operation word's buffer and lookup
+  // fields, and a killed entry replays as dead.
+  assign resolve_live     = spilled_replay ? !killed_replay : held_live;
+  assign resolve_codeword = spilled_replay ? spill_codeword(resolve.buffer, resolve.lookup) : held_codeword;
+
+  // ==========================================================================
+  // Spilled flags, kill masks and early spill counts
+  // ==========================================================================
+
+  // A spill and a replay never resolve in the same cycle, so one adder
+  // serves every slot's count.
+  logic       spilled_now;
+  logic       count_up;
+  logic       count_down;
+  logic [2:0] count_slot;
+  logic [6:0] count_next;
+
+  assign spilled_now = append && append_kind.spilled;
+  assign count_up    = spilled_now && append_kind.early;
+  assign count_down  = spilled_replay && resolve_kind.early;
+  assign count_slot  = count_down ? resolve.slot : append_slot;
+  assign count_next  = early_count[count_slot] + (count_down ? 7'h7F : 7'd1);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      slot_spilled <= '0;
+      kill_mask    <= '0;
+      early_count  <= '0;
+    end else begin
+      for (int k = 0; k < 8; k++) begin
+        if (slot_state[k] == SLOT_IDLE) begin
+          slot_spilled[k] <= 1'b0;
+          kill_mask[k]    <= '0;
+        end else if (append_slot == 3'(k)) begin
+          if (spilled_now) begin
+            slot_spilled[k] <= 1'b1;
+          end
+          if (drop && slot_spilled[k]) begin
+            kill_mask[k][resolve.lookup.entry] <= 1'b1;
+          end
+        end
+        if ((count_up || count_down) && count_slot == 3'(k)) begin
+          early_count[k] <= count_next;
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Lookup room
+  // ==========================================================================
+
+  // Lookups keep 32 nodes back. The issue stage's own rule keeps one, so the
+  // stricter rule is added as a blocked pop.
+  logic [1:0] lookups_in_flight;
+  logic       lookup_room;
+
+  assign lookups_in_flight = 2'(issued_op == OP_LOOKUP) + 2'(resolve.op == OP_LOOKUP);
+  assign lookup_room       = hold_free >= 8'(lookups_in_flight) + 8'd33;
+  assign issue_pop_blocked = pop_blocked || !lookup_room;
+
+  // ==========================================================================
+  // Flush wait
+  // ==========================================================================
+
+  // A dirty way whose slot still owes an early spill's replay is not offered
+  // for a flush step. The wait of each way of the scanned set is registered,
+  // which is early enough because a scan offers a way at least two edges
+  // after the set or the way's valid bit changes.
+  logic [7:0] flush_wait;
+  logic [7:0] owed;
+
+  always_comb begin
+    owed = '0;
+    for (int k = 0; k < 8; k++) begin
+      if (slot_state[k] == SLOT_REPLAY && early_count[k] != 7'd0 && slot_set[k] == flush_set) begin
+        owed[slot_way[k]] = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flush_wait <= '0;
+    end else begin
+      flush_wait <= owed;
+    end
+  end
+
+  assign issue_flush_valid = flush_valid && !flush_wait[flush_way];
+
+  // ==========================================================================
+  // Owner rewrite wait
+  // ==========================================================================
+
+  // The rewrite is not offered while any slot of the bucket in the rewritten
+  // set is open. An UPDATE held in a replaying list would otherwise replay
+  // after the move, and a flush between the two would write the segment
+  // back to the new owner without it.
+  logic [7:0] rewrite_open;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      rewrite_open[k] = slot_state[k] != SLOT_IDLE && slot_set[k] == rewrite_set
+                      && slot_tag[k][27:24] == rewrite_bucket;
+    end
+  end
+
+  assign issue_rewrite_valid = rewrite_valid && rewrite_open == '0;
+
+endmodule
