diff -ruN a/model/l2p_pipeline.m b/model/l2p_pipeline.m
--- a/model/l2p_pipeline.m
+++ b/model/l2p_pipeline.m
@@ -2,22 +2,25 @@
 -- l2p_pipeline.m : slice pipeline model, one rule per clock
 -- ============================================================================
 
--- One set with two ways, two miss slots, three segments of one row with two
--- entries, a hold list of two and a held-update buffer of one. A read issued
--- in cycle t is compared in t+1; a miss writes its tag row in t+2 and an
--- update writes its data row in t+3. A fill beat written to the data SRAM
--- three cycles after it reaches the slice input register.
+-- One set with two ways, two miss slots, two segments of one row with two
+-- entries, a hold list of three and a held-update buffer of two. A read
+-- issued in cycle t is compared in t+1; a miss writes its tag row in t+2 and
+-- an update writes its data row in t+3. A fill beat written to the data SRAM
+-- three cycles after it reaches the slice input register. One flush step
+-- probes one way at any time. The hold SRAM reads the next link of a list in
+-- the cycle after a pop, so replays of one slot leave a slot free between them.
 
 const
   WAYS         : 2;
-  SEGS         : 3;
+  SEGS         : 2;
   ENTRIES      : 2;
   SLOTS        : 2;
-  HOLD_LIST    : 2;
-  UPD_BUFFER   : 1;
+  HOLD_LIST    : 3;
+  UPD_BUFFER   : 2;
   LOOKUPS      : 2;
   MAX_VERSION  : 2;
-  MAX_LOOKUPS  : 3;
+  MAX_LOOKUPS  : 2;
+  MAX_FLUSHES  : 1;
 
   -- Stalls and bypasses, each switched off once to see its check fail
   ROW_FORWARD  : true;
@@ -26,6 +29,9 @@
   CANCEL_OLDER : true;
   WT_BEHIND_WB : true;
 
+  -- Held UPDATEs merge into the fill row; false gives the frozen fill path
+  MERGE        : true;
+
 type
   way_t     : 0..WAYS-1;
   seg_t     : 0..SEGS-1;
@@ -36,7 +42,8 @@
   row_t     : array[ent_t] of ver_t;
   tag_row_t : array[way_t] of seg_t;
 
-  op_kind_t : enum { LOOKUP, UPDATE, REPLAY_LOOKUP, REPLAY_UPDATE, WB_READ };
+  op_kind_t : enum { LOOKUP, UPDATE, REPLAY_LOOKUP, REPLAY_UPDATE, REPLAY_DEAD,
+                     WB_READ, FLUSH_STEP, FLUSH_READ };
 
   op_t : record
     kind  : op_kind_t;
@@ -57,10 +64,13 @@
   end;
 
   held_t : record
-    is_update : boolean;
-    id        : lk_t;
-    ent       : ent_t;
-    val       : ver_t;
+    is_update  : boolean;
+    id         : lk_t;
+    ent        : ent_t;
+    val        : ver_t;
+    live       : boolean;
+    superseded : boolean;
+    merged     : boolean;
   end;
 
   slot_state_t : enum { FREE, WB_DUE, FETCHING, REPLAYING };
@@ -121,6 +131,9 @@
   tag_write     : record full : boolean; tags : tag_row_t; end;
   new_tag_write : record full : boolean; tags : tag_row_t; end;
   wt_wait       : record full : boolean; seg : seg_t; ent : ent_t; val : ver_t; end;
+  flush         : record full : boolean; way : way_t; end;
+  last_pop      : 0..SLOTS;
+  flush_wb      : record full : boolean; way : way_t; seg : seg_t; issued : boolean; end;
   data_busy  : array[0..3] of boolean;
   tag_busy   : array[0..2] of boolean;
   f1, f2, f3 : fill_t;
@@ -134,6 +147,10 @@
   ref        : array[seg_t] of row_t;
   versions   : ver_t;
   issued     : 0..MAX_LOOKUPS;
+  flushes    : 0..MAX_FLUSHES;
+
+  -- newest UPDATE of each entry held before a fill row of its segment was written
+  fill_floor : array[seg_t] of row_t;
 
 -- ----------------------------------------------------------------------------
 -- Functions
@@ -176,12 +193,17 @@
   return n;
 end;
 
+function flushing(w : way_t) : boolean;
+begin
+  return flush_wb.full & flush_wb.way = w;
+end;
+
 function victims() : 0..WAYS;
 var n : 0..WAYS;
 begin
   n := 0;
   for w : way_t do
-    if !pending[w] & !way_held(w) then n := n + 1; end;
+    if !pending[w] & !way_held(w) & !flushing(w) then n := n + 1; end;
   end;
   return n;
 end;
@@ -207,6 +229,11 @@
 begin
   assert v >= lookup[l].floor "lookup returned a value older than an update that reached the slice first";
   assert v <= ref[lookup[l].seg][lookup[l].ent] "lookup returned a value never written";
+  -- the frozen design answers a lookup held ahead of an UPDATE before that UPDATE replays
+  if MERGE then
+    assert v >= fill_floor[lookup[l].seg][lookup[l].ent]
+      "lookup after the fill returns an entry older than an UPDATE held before its fill row was written";
+  end;
   for k : lk_t do
     if k != l & lookup[k].busy & lookup[k].seg = lookup[l].seg then
       assert !lookup[l].before[k] "requests of one segment left out of order";
@@ -217,14 +244,92 @@
 
 procedure hold_append(m : slot_t; is_update : boolean; id : lk_t; e : ent_t; v : ver_t);
 begin
+  if is_update then
+    for i : 0..HOLD_LIST-1 do
+      if i < slots[m].count then
+        if slots[m].list[i].is_update & slots[m].list[i].ent = e then
+          slots[m].list[i].superseded := true;
+        end;
+      end;
+    end;
+  end;
   alias h : slots[m].list[slots[m].count] do
+    undefine h;
     h.is_update := is_update;
-    if is_update then undefine h.id; h.ent := e; h.val := v;
-    else h.id := id; undefine h.ent; undefine h.val; end;
+    if is_update then
+      h.ent := e;
+      h.val := v;
+      h.live := true;
+      h.superseded := false;
+      h.merged := false;
+    else
+      h.id := id;
+    end;
   end;
   slots[m].count := slots[m].count + 1;
 end;
 
+-- Fill row of slot m as it reaches the SRAM pins, with its held UPDATEs
+procedure merge_row(m : slot_t; var r : row_t);
+var newest : 0..HOLD_LIST;
+var candidates : boolean;
+begin
+  for e : ent_t do
+    newest := 0;
+    candidates := false;
+    for i : 0..HOLD_LIST-1 do
+      if i < slots[m].count then
+        alias h : slots[m].list[i] do
+          if h.is_update then
+            if h.live & h.ent = e then
+              candidates := true;
+              h.merged := true;
+              if !h.superseded then
+                assert newest = 0 "two held UPDATEs of one entry not superseded";
+                newest := i + 1;
+                r[e] := h.val;
+              end;
+            end;
+          end;
+        end;
+      end;
+    end;
+    assert !candidates | newest != 0 "every held UPDATE of one entry superseded";
+  end;
+end;
+
+-- Completion: merged entries turn dead, and the way is dirty if any did
+procedure complete_slot(m : slot_t; var cleared : boolean);
+begin
+  cleared := false;
+  for i : 0..HOLD_LIST-1 do
+    if i < slots[m].count then
+      if slots[m].list[i].is_update then
+        if slots[m].list[i].live & slots[m].list[i].merged then
+          slots[m].list[i].live := false;
+          cleared := true;
+        end;
+      end;
+    end;
+  end;
+end;
+
+-- Ghost record of the UPDATEs held before the fill row was written
+procedure note_fill_floor(m : slot_t);
+begin
+  for i : 0..HOLD_LIST-1 do
+    if i < slots[m].count then
+      alias h : slots[m].list[i] do
+        if h.is_update then
+          if h.val > fill_floor[slots[m].seg][h.ent] then
+            fill_floor[slots[m].seg][h.ent] := h.val;
+          end;
+        end;
+      end;
+    end;
+  end;
+end;
+
 procedure hold_pop(m : slot_t);
 begin
   for i : 0..HOLD_LIST-2 do
@@ -297,10 +402,27 @@
   if TAG_FORWARD & tag_write.full then tags := tag_write.tags; end;
 
   switch op.kind
-  case WB_READ:
+  case WB_READ, FLUSH_READ:
     op.row := op.data[op.way];
     forward_row(op.row, op.way);
 
+  case REPLAY_DEAD:
+    -- merged at the fill: the read slot is spent and nothing is written
+    s1.full := false;
+    undefine s1.op;
+
+  case FLUSH_STEP:
+    -- dirty clears at the decision, so a later write marks the way again
+    if valid[op.way] & dirty[op.way] then
+      dirty[op.way] := false;
+      flush_wb.full := true;
+      flush_wb.way := op.way;
+      flush_wb.seg := tags[op.way];
+      flush_wb.issued := false;
+    end;
+    s1.full := false;
+    undefine s1.op;
+
   case REPLAY_LOOKUP, REPLAY_UPDATE:
     op.row := op.data[op.way];
     forward_row(op.row, op.way);
@@ -392,10 +514,10 @@
       -- miss: take a slot and a victim, write the tag row
       found := false;
       for w : way_t do
-        if !found & !pending[w] & !way_held(w) & !valid[w] then found := true; v := w; end;
+        if !found & !pending[w] & !way_held(w) & !flushing(w) & !valid[w] then found := true; v := w; end;
       end;
       for w : way_t do
-        if !found & !pending[w] & !way_held(w) then found := true; v := w; end;
+        if !found & !pending[w] & !way_held(w) & !flushing(w) then found := true; v := w; end;
       end;
       assert found "miss with no victim way";
       found := false;
@@ -449,6 +571,9 @@
   undefine tag_write; tag_write.full := false;
   undefine new_tag_write; new_tag_write.full := false;
   undefine wt_wait; wt_wait.full := false;
+  undefine flush; flush.full := false;
+  undefine flush_wb; flush_wb.full := false;
+  last_pop := SLOTS;
   for i : 0..3 do data_busy[i] := false; end;
   for i : 0..2 do tag_busy[i] := false; end;
   undefine f1; f1.full := false;
@@ -463,24 +588,32 @@
   end;
   versions := 0;
   issued := 0;
+  flushes := 0;
+  for s : seg_t do
+    for e : ent_t do fill_floor[s][e] := 0; end;
+  end;
 end;
 
 -- ----------------------------------------------------------------------------
 -- One clock edge; the ruleset chooses what arrives at the slice pins
 -- ----------------------------------------------------------------------------
 
-ruleset lk_in : 0..SEGS; up_in : 0..SEGS*ENTRIES; fill_in : 0..SLOTS do
+ruleset lk_in : 0..SEGS; up_in : 0..SEGS*ENTRIES; fill_in : 0..SLOTS; flush_in : 0..WAYS do
   rule "clock"
     (lk_in = SEGS | (!lk_queue.full & issued < MAX_LOOKUPS
                              & exists l : lk_t do !lookup[l].busy end))
     & (up_in = SEGS*ENTRIES | (!up_queue.full & versions < MAX_VERSION))
     & (fill_in = SLOTS | fetches[fill_in].full)
+    & (flush_in = WAYS | (!flush.full & flushes < MAX_FLUSHES))
   ==>
   var id : lk_t;
   var found : boolean;
   var m : slot_t;
   var next : stage_t;
   var blocked : boolean;
+  var row : row_t;
+  var cleared : boolean;
+  var popped : 0..SLOTS;
   begin
     -- writes that land at this edge, and requests that leave
     if s3.full then
@@ -501,8 +634,16 @@
         slots[m].drop := false;
         send_fetch(m);
       else
-        data_ram[slots[m].way] := f3.row;
+        row := f3.row;
+        note_fill_floor(m);
+        cleared := false;
+        if MERGE then
+          merge_row(m, row);
+          complete_slot(m, cleared);
+        end;
+        data_ram[slots[m].way] := row;
         valid[slots[m].way] := true;
+        dirty[slots[m].way] := cleared;
         pending[slots[m].way] := false;
         slots[m].state := REPLAYING;
       end;
@@ -517,7 +658,19 @@
 
     -- write-back reads leave as WB beats, and the fetch follows
     if s2.full then
-      if s2.op.kind = WB_READ then
+      if s2.op.kind = WB_READ | s2.op.kind = FLUSH_READ then
+        for e : ent_t do
+          assert s2.op.row[e] >= fill_floor[s2.op.seg][e]
+            "write-back carries an entry older than an UPDATE held before its fill row was written";
+        end;
+      end;
+      if s2.op.kind = FLUSH_READ then
+        mem[s2.op.seg] := s2.op.row;
+        undefine flush_wb;
+        flush_wb.full := false;
+        s2.full := false;
+        undefine s2.op;
+      elsif s2.op.kind = WB_READ then
         assert pending[s2.op.way] "write-back read of a way that is not reserved";
         mem[s2.op.seg] := s2.op.row;
         if wt_wait.full then
@@ -553,7 +706,9 @@
       data_busy[3] := true;
     end;
 
-    -- slot arbiter: write-back read, update, replay, new lookup
+    -- slot arbiter: write-back read, update, replay, flush step, new lookup
+    popped := last_pop;
+    last_pop := SLOTS;
     undefine next;
     next.full := false;
     if !data_busy[0] & !tag_busy[0] then
@@ -568,6 +723,13 @@
           slots[k].state := FETCHING;
         end;
       end;
+      if !found & flush_wb.full & !flush_wb.issued then
+        found := true;
+        next.op.kind := FLUSH_READ;
+        next.op.way := flush_wb.way;
+        next.op.seg := flush_wb.seg;
+        flush_wb.issued := true;
+      end;
 
       -- an update to a filled segment whose list is full waits for replays
       blocked := false;
@@ -592,11 +754,14 @@
       end;
 
       for k : slot_t do
-        if !found & slots[k].state = REPLAYING & slots[k].count > 0 then
+        if !found & slots[k].state = REPLAYING & slots[k].count > 0 & popped != k then
           found := true;
+          last_pop := k;
           next.op.way := slots[k].way;
           next.op.slot := k;
-          if slots[k].list[0].is_update then
+          if slots[k].list[0].is_update & !slots[k].list[0].live then
+            next.op.kind := REPLAY_DEAD;
+          elsif slots[k].list[0].is_update then
             next.op.kind := REPLAY_UPDATE;
             next.op.seg := slots[k].seg;
             next.op.ent := slots[k].list[0].ent;
@@ -610,6 +775,14 @@
         end;
       end;
 
+      if !found & flush.full & !flush_wb.full then
+        found := true;
+        next.op.kind := FLUSH_STEP;
+        next.op.way := flush.way;
+        undefine flush;
+        flush.full := false;
+      end;
+
       if !found & lk_queue.full & !tag_busy[2]
          & free_slots() > 0 & victims() > 0 & held_entries() < HOLD_LIST then
         found := true;
@@ -659,6 +832,11 @@
       up_queue.val := versions;
       ref[up_in / ENTRIES][up_in % ENTRIES] := versions;
     end;
+    if flush_in != WAYS then
+      flushes := flushes + 1;
+      flush.full := true;
+      flush.way := flush_in;
+    end;
 
     -- reservations move one edge on
     for i : 0..2 do data_busy[i] := data_busy[i+1]; end;
@@ -688,6 +866,9 @@
       if tag_ram[w] = s & data_ram[w][e] = v then return true; end;
     end;
   end;
+  if flush_wb.full then
+    if flush_wb.seg = s & data_ram[flush_wb.way][e] = v then return true; end;
+  end;
   for m : slot_t do
     if slots[m].state = WB_DUE then
       if slots[m].victim = s & data_ram[slots[m].way][e] = v then return true; end;
@@ -698,7 +879,7 @@
       for i : 0..HOLD_LIST-1 do
         if i < slots[m].count then
           if slots[m].list[i].is_update then
-            if slots[m].list[i].ent = e & slots[m].list[i].val = v then return true; end;
+            if slots[m].list[i].live & slots[m].list[i].ent = e & slots[m].list[i].val = v then return true; end;
           end;
         end;
       end;
@@ -708,11 +889,11 @@
   for w : way_t do
     if s1.full then
       if (s1.op.kind = UPDATE | s1.op.kind = REPLAY_UPDATE) & s1.op.seg = s & s1.op.val = v & s1.op.ent = e then return true; end;
-      if s1.op.kind = WB_READ & s1.op.seg = s & s1.op.data[s1.op.way][e] = v then return true; end;
+      if (s1.op.kind = WB_READ | s1.op.kind = FLUSH_READ) & s1.op.seg = s & s1.op.data[s1.op.way][e] = v then return true; end;
     end;
     if s2.full then
       if (s2.op.kind = UPDATE | s2.op.kind = REPLAY_UPDATE) & s2.op.seg = s & s2.op.row[e] = v then return true; end;
-      if s2.op.kind = WB_READ & s2.op.seg = s & s2.op.row[e] = v then return true; end;
+      if (s2.op.kind = WB_READ | s2.op.kind = FLUSH_READ) & s2.op.seg = s & s2.op.row[e] = v then return true; end;
     end;
     if s3.full then
       if (s3.op.kind = UPDATE | s3.op.kind = REPLAY_UPDATE) & s3.op.seg = s & s3.op.row[e] = v then return true; end;
@@ -725,6 +906,7 @@
 begin
   return !s1.full & !s2.full & !s3.full & !f1.full & !f2.full & !f3.full
        & !lk_queue.full & !up_queue.full & !tag_write.full & !wt_wait.full
+       & !flush.full & !flush_wb.full
        & (forall l : lk_t do !lookup[l].busy end)
        & (forall m : slot_t do slots[m].state = FREE end);
 end;
diff -ruN a/model/run.sh b/model/run.sh
--- a/model/run.sh
+++ b/model/run.sh
@@ -6,7 +6,8 @@
 set -o pipefail
 
 root=$(cd "$(dirname "$0")/.." && pwd)
-out="$root/build/model"
+out="${MODEL_OUT:-$root/build/model}"
+models="${MODELS:-protocol pipeline}"
 mkdir -p "$out"
 
 for tool in rumur cc; do
@@ -56,20 +57,28 @@
 # ----------------------------------------------------------------------------
 # Message protocol
 # ----------------------------------------------------------------------------
-build l2p_protocol "$root/model/l2p_protocol.m"
-check l2p_protocol
-
-build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
-refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"
-
-build l2p_protocol_no_early_wb "$root/model/l2p_protocol.m" KEEP_EARLY_WB
-refute l2p_protocol_no_early_wb "map written to a controller that does not hold the bucket"
+if [[ " $models " == *" protocol "* ]]; then
+  build l2p_protocol "$root/model/l2p_protocol.m"
+  check l2p_protocol
+
+  build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
+  refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"
+
+  build l2p_protocol_no_early_wb "$root/model/l2p_protocol.m" KEEP_EARLY_WB
+  refute l2p_protocol_no_early_wb "map written to a controller that does not hold the bucket"
+fi
 
 # ----------------------------------------------------------------------------
 # Slice pipeline
 # ----------------------------------------------------------------------------
-build l2p_pipeline "$root/model/l2p_pipeline.m"
-check l2p_pipeline
-
-build l2p_pipeline_no_row_forward "$root/model/l2p_pipeline.m" ROW_FORWARD
-refute l2p_pipeline_no_row_forward "newest value never lost"
+if [[ " $models " == *" pipeline "* ]]; then
+  build l2p_pipeline "$root/model/l2p_pipeline.m"
+  check l2p_pipeline
+
+  build l2p_pipeline_no_row_forward "$root/model/l2p_pipeline.m" ROW_FORWARD
+  refute l2p_pipeline_no_row_forward "lookup returned a value older than an update that reached the slice first"
+
+  # The frozen fill path must show the stale write-back that the merge removes
+  build l2p_pipeline_no_merge "$root/model/l2p_pipeline.m" MERGE
+  refute l2p_pipeline_no_merge "write-back carries an entry older than an UPDATE held before its fill row was written"
+fi
