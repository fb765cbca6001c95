diff -ruN a/model/l2p_protocol.m b/model/l2p_protocol.m
--- a/model/l2p_protocol.m
+++ b/model/l2p_protocol.m
@@ -5,7 +5,14 @@
 -- The block is one slice with one set of one way and one miss slot, which is
 -- the smallest cache in which a miss, an eviction, a held update and a reset
 -- can meet on one slot. Two segments share the one bucket that a rebalance
--- moves, so POINTER and HANDOVER run 0 to 1 and 1 stands for 4096.
+-- moves, so POINTER and HANDOVER run 0 to 1 and 1 stands for 4096. The top's
+-- map-out queue and output buffer, ten beats in the design, are one FIFO of
+-- two beats between the slice and the fabric, and the slice's map-out credit
+-- is its depth. The top's map-in buffer, the stage beside the slice and the
+-- slice's update queue, six UPDATEs in the design, are one FIFO of two
+-- UPDATEs, which FILL and SYNC_ECHO beats pass. Two UPDATEs in all and one
+-- beat in each fabric queue to the controllers keep the run within five
+-- minutes.
 
 const
   CTRLS        : 2;
@@ -13,8 +20,10 @@
   LOOKUPS      : 2;
   HOLD_LIST    : 2;
   UPD_BUFFER   : 1;
-  MAX_VERSION  : 3;
-  MO_DEPTH     : 2;
+  MAX_VERSION  : 2;
+  MO_DEPTH     : 1;
+  TOP_DEPTH    : 2;
+  UPDATE_DEPTH : 2;
   MI_DEPTH     : 4;
   MI_UPDATES   : 2;
   MAX_RESETS   : 1;
@@ -32,6 +41,14 @@
   SYNC_BEFORE_ENABLE   : true;
   KEEP_EARLY_WB        : true;
 
+  -- Busy and the flush end wait for the slice's beats in the top to leave
+  -- on fab_mo (release 1.1); false gives release 1.0
+  TOP_DRAIN            : true;
+
+  -- The owner rewrite waits until the slice has taken every UPDATE that was
+  -- in the block when the old lookups had left (release 1.1)
+  UPDATE_FENCE         : true;
+
 type
   ctrl_t    : 0..CTRLS-1;
   seg_t     : 0..SEGS-1;
@@ -61,6 +78,27 @@
     msg   : array[0..MO_DEPTH-1] of mo_msg_t;
   end;
 
+  top_beat_t : record
+    dest : ctrl_t;
+    beat : mo_msg_t;
+  end;
+
+  top_queue_t : record
+    count : 0..TOP_DEPTH;
+    msg   : array[0..TOP_DEPTH-1] of top_beat_t;
+  end;
+
+  queued_update_t : record
+    sender : ctrl_t;
+    seg    : seg_t;
+    val    : ver_t;
+  end;
+
+  update_queue_t : record
+    count : 0..UPDATE_DEPTH;
+    msg   : array[0..UPDATE_DEPTH-1] of queued_update_t;
+  end;
+
   mi_queue_t : record
     count : 0..MI_DEPTH;
     msg   : array[0..MI_DEPTH-1] of mi_msg_t;
@@ -141,6 +179,10 @@
   wrote_handover : boolean;
   busy           : boolean;
   flushing       : boolean;
+  adv_drain      : 0..TOP_DEPTH;
+  flush_drain    : 0..TOP_DEPTH;
+  fenced         : boolean;
+  fence          : 0..UPDATE_DEPTH;
   synced         : array[ctrl_t] of boolean;
   sync_due       : array[ctrl_t] of boolean;
 
@@ -151,7 +193,9 @@
   hold           : hold_t;
   lookup         : array[lk_t] of lookup_t;
 
-  -- fabric and controllers
+  -- map-in and map-out stages, fabric and controllers
+  update_queue   : update_queue_t;
+  top            : top_queue_t;
   mo             : array[ctrl_t] of mo_queue_t;
   mi             : array[ctrl_t] of mi_queue_t;
   ctl            : array[ctrl_t] of controller_t;
@@ -162,6 +206,7 @@
   fw_pointer     : bit_t;
   fw_handover    : bit_t;
   fw_restore     : 0..4;
+  fw_wait        : 0..MO_DEPTH;
   wr             : write_t;
   resets         : 0..MAX_RESETS;
 
@@ -194,9 +239,9 @@
   return exists c : ctrl_t do sync_due[c] end;
 end;
 
-function mo_room(c : ctrl_t; n : 0..2) : boolean;
+function mo_room(n : 1..2) : boolean;
 begin
-  return mo[c].count + n <= MO_DEPTH;
+  return top.count + n <= TOP_DEPTH;
 end;
 
 function held_updates() : 0..HOLD_LIST;
@@ -222,15 +267,25 @@
 end;
 
 procedure send_mo(c : ctrl_t; k : mo_kind_t; s : seg_t; v : ver_t; q : boolean);
+var m : mo_msg_t;
 begin
-  assert mo[c].count < MO_DEPTH "map-out queue overflow";
-  alias m : mo[c].msg[mo[c].count] do
-    m.kind := k;
-    if k = SYNC then undefine m.seg; else m.seg := s; end;
-    if k = WB | k = WT then m.val := v; else undefine m.val; end;
-    if k = FETCH then m.seq := q; else undefine m.seq; end;
+  undefine m;
+  m.kind := k;
+  if k != SYNC then m.seg := s; end;
+  if k = WB | k = WT then m.val := v; end;
+  if k = FETCH then m.seq := q; end;
+
+  -- SYNC leaves from the port logic ahead of every slice beat
+  if k = SYNC then
+    assert mo[c].count < MO_DEPTH "fabric queue overflow";
+    mo[c].msg[mo[c].count] := m;
+    mo[c].count := mo[c].count + 1;
+  else
+    assert top.count < TOP_DEPTH "map-out queue overflow";
+    top.msg[top.count].dest := c;
+    top.msg[top.count].beat := m;
+    top.count := top.count + 1;
   end;
-  mo[c].count := mo[c].count + 1;
 end;
 
 procedure send_mi(c : ctrl_t; k : mi_kind_t; s : seg_t; v : ver_t; q : boolean);
@@ -246,11 +301,20 @@
 
 procedure pop_mo(c : ctrl_t);
 begin
-  for i : 0..MO_DEPTH-2 do
+  for i : 0..MO_DEPTH-1 do
     if i + 1 < mo[c].count then mo[c].msg[i] := mo[c].msg[i+1]; end;
   end;
   mo[c].count := mo[c].count - 1;
   undefine mo[c].msg[mo[c].count];
+  if fw_wait > 0 & c = owner_of(fw_epoch, 0) then fw_wait := fw_wait - 1; end;
+end;
+
+-- Busy clears; firmware notes the beats already on the fabric to the old owner
+procedure clear_busy();
+begin
+  busy := false;
+  adv_drain := 0;
+  fw_wait := mo[owner_of(fw_epoch, 0)].count;
 end;
 
 procedure pop_mi(c : ctrl_t);
@@ -262,6 +326,15 @@
   undefine mi[c].msg[mi[c].count];
 end;
 
+procedure pop_update();
+begin
+  for i : 0..UPDATE_DEPTH-1 do
+    if i + 1 < update_queue.count then update_queue.msg[i] := update_queue.msg[i+1]; end;
+  end;
+  update_queue.count := update_queue.count - 1;
+  undefine update_queue.msg[update_queue.count];
+end;
+
 procedure free_lookup(l : lk_t);
 begin
   undefine lookup[l];
@@ -373,12 +446,25 @@
       end;
     end;
   end;
+  for i : 0..TOP_DEPTH-1 do
+    if i < top.count then
+      alias m : top.msg[i].beat do
+        if (m.kind = WB | m.kind = WT) & m.seg = s & m.val = v then return true; end;
+      end;
+    end;
+  end;
+  for i : 0..UPDATE_DEPTH-1 do
+    if i < update_queue.count then
+      if update_queue.msg[i].seg = s & update_queue.msg[i].val = v then return true; end;
+    end;
+  end;
   return false;
 end;
 
 function quiescent() : boolean;
 begin
   return (forall l : lk_t do lookup[l].state = FREE end)
+       & top.count = 0 & update_queue.count = 0
        & (forall c : ctrl_t do mo[c].count = 0 & mi[c].count = 0 & synced[c] end)
        & slot.state = IDLE & !wr.active & fw_restore = 0 & fw_phase = F_IDLE
        & !flushing & !busy;
@@ -399,6 +485,14 @@
   wrote_handover := false;
   busy := false;
   flushing := false;
+  adv_drain := 0;
+  flush_drain := 0;
+  fenced := false;
+  fence := 0;
+  undefine top;
+  top.count := 0;
+  undefine update_queue;
+  update_queue.count := 0;
   for c : ctrl_t do
     synced[c] := false;
     sync_due[c] := true;
@@ -430,6 +524,7 @@
   fw_pointer := 0;
   fw_handover := 0;
   fw_restore := 1;
+  fw_wait := 0;
   undefine wr;
   wr.active := false;
   resets := 0;
@@ -463,9 +558,7 @@
       if hold.count = HOLD_LIST then return; end;
     elsif !hit then
       if slot.state != IDLE | syncs_pending() then return; end;
-      if !mo_room(o, 1) then return; end;
-      if way.valid & way.dirty & !mo_room(way.owner, 1) then return; end;
-      if way.valid & way.dirty & way.owner = o & !mo_room(o, 2) then return; end;
+      if !mo_room((way.valid & way.dirty) ? 2 : 1) then return; end;
     end;
 
     lookup[l].state := HELD;
@@ -531,59 +624,14 @@
     end;
   end;
 
-  rule "block takes UPDATE"
-    mi[c].count > 0 & mi[c].msg[0].kind = UPDATE & !syncs_pending()
+  rule "top takes UPDATE"
+    mi[c].count > 0 & mi[c].msg[0].kind = UPDATE & update_queue.count < UPDATE_DEPTH
   ==>
-  var s : seg_t;
-  var v : ver_t;
-  var n : 0..HOLD_LIST;
   begin
-    s := mi[c].msg[0].seg;
-    v := mi[c].msg[0].val;
-    if slot.state != IDLE & slot.seg = s then
-      if hold.count < HOLD_LIST & held_updates() < UPD_BUFFER then
-        hold.entry[hold.count].is_update := true;
-        undefine hold.entry[hold.count].lookup;
-        hold.entry[hold.count].val := v;
-        hold.count := hold.count + 1;
-      else
-        -- no hold space: write through, cancel older held updates, refetch
-        if !mo_room(c, 1) then return; end;
-        if !REFETCH_AFTER_DRAIN then
-          if !mo_room(slot.owner, 1) | (slot.owner = c & !mo_room(c, 2)) then return; end;
-        end;
-        send_mo(c, WT, s, v, false);
-        if CANCEL_OLDER then
-          n := 0;
-          for i : 0..HOLD_LIST-1 do
-            if i < hold.count then
-              if !hold.entry[i].is_update then
-                hold.entry[n] := hold.entry[i];
-                n := n + 1;
-              end;
-            end;
-          end;
-          for i : 0..HOLD_LIST-1 do
-            if i >= n then undefine hold.entry[i]; end;
-          end;
-          hold.count := n;
-        end;
-        if REFETCH_AFTER_DRAIN then
-          if slot.state = WAIT then slot.state := DRAIN; end;
-        else
-          slot_seq := !slot_seq;
-          slot.state := WAIT;
-          send_mo(slot.owner, FETCH, s, 0, slot_seq);
-        end;
-      end;
-    elsif way.valid & way.seg = s then
-      way.val := v;
-      way.dirty := true;
-    else
-      if !mo_room(c, 1) then return; end;
-      send_mo(c, WT, s, v, false);
-    end;
-    taken[s] := max_version(taken[s], v);
+    update_queue.msg[update_queue.count].sender := c;
+    update_queue.msg[update_queue.count].seg := mi[c].msg[0].seg;
+    update_queue.msg[update_queue.count].val := mi[c].msg[0].val;
+    update_queue.count := update_queue.count + 1;
     pop_mi(c);
   end;
 
@@ -597,7 +645,7 @@
   end;
 
   rule "block sends SYNC"
-    sync_due[c] & mo_room(c, 1)
+    sync_due[c] & mo[c].count < MO_DEPTH
     & forall d : ctrl_t do d < c -> !sync_due[d] end
   ==>
   begin
@@ -607,7 +655,7 @@
 end;
 
 rule "block sends refetch"
-  slot.state = REFETCH & mo_room(slot.owner, 1) & !syncs_pending()
+  slot.state = REFETCH & mo_room(1) & !syncs_pending()
 ==>
 begin
   slot_seq := !slot_seq;
@@ -616,6 +664,67 @@
 end;
 
 -- ----------------------------------------------------------------------------
+-- Slice: UPDATE decision
+-- ----------------------------------------------------------------------------
+
+-- The slice takes no UPDATE while its map-out credit is spent, and it may
+-- leave one waiting while it serves an owner rewrite
+rule "slice takes UPDATE"
+  update_queue.count > 0 & !syncs_pending() & mo_room(1)
+==>
+var c : ctrl_t;
+var s : seg_t;
+var v : ver_t;
+var n : 0..HOLD_LIST;
+begin
+  c := update_queue.msg[0].sender;
+  s := update_queue.msg[0].seg;
+  v := update_queue.msg[0].val;
+  if slot.state != IDLE & slot.seg = s then
+    if hold.count < HOLD_LIST & held_updates() < UPD_BUFFER then
+      hold.entry[hold.count].is_update := true;
+      undefine hold.entry[hold.count].lookup;
+      hold.entry[hold.count].val := v;
+      hold.count := hold.count + 1;
+    else
+      -- no hold space: write through, cancel older held updates, refetch
+      if !mo_room(REFETCH_AFTER_DRAIN ? 1 : 2) then return; end;
+      send_mo(c, WT, s, v, false);
+      if CANCEL_OLDER then
+        n := 0;
+        for i : 0..HOLD_LIST-1 do
+          if i < hold.count then
+            if !hold.entry[i].is_update then
+              hold.entry[n] := hold.entry[i];
+              n := n + 1;
+            end;
+          end;
+        end;
+        for i : 0..HOLD_LIST-1 do
+          if i >= n then undefine hold.entry[i]; end;
+        end;
+        hold.count := n;
+      end;
+      if REFETCH_AFTER_DRAIN then
+        if slot.state = WAIT then slot.state := DRAIN; end;
+      else
+        slot_seq := !slot_seq;
+        slot.state := WAIT;
+        send_mo(slot.owner, FETCH, s, 0, slot_seq);
+      end;
+    end;
+  elsif way.valid & way.seg = s then
+    way.val := v;
+    way.dirty := true;
+  else
+    send_mo(c, WT, s, v, false);
+  end;
+  taken[s] := max_version(taken[s], v);
+  pop_update();
+  if fence > 0 then fence := fence - 1; end;
+end;
+
+-- ----------------------------------------------------------------------------
 -- Block: registers, advance, flip, flush, reset
 -- ----------------------------------------------------------------------------
 
@@ -657,25 +766,70 @@
   end;
 end;
 
-rule "advance busy clears"
-  busy & forall l : lk_t do !(lookup[l].state != FREE & lookup[l].old) end
+rule "advance rewrites owner"
+  busy & adv_drain = 0
+  & forall l : lk_t do !(lookup[l].state != FREE & lookup[l].old) end
+  & !(fenced & fence > 0)
 ==>
 begin
+  -- release 1.1 first marks the UPDATEs that wait in the block
+  if UPDATE_FENCE & !fenced then
+    fenced := true;
+    fence := update_queue.count;
+    if fence > 0 then return; end;
+  end;
+  fenced := false;
+
   -- rewrite the owner field of the bucket's cached segments
   if way.valid then way.owner := owner_of(epoch, pointer); end;
-  busy := false;
+
+  -- release 1.1 first drains the beats that wait in the top
+  if TOP_DRAIN & top.count > 0 then
+    adv_drain := top.count;
+  else
+    clear_busy();
+  end;
 end;
 
 rule "flush writes back"
-  flushing & !syncs_pending()
+  flushing & flush_drain = 0 & !syncs_pending()
 ==>
 begin
   if way.valid & way.dirty then
-    if !mo_room(way.owner, 1) then return; end;
+    if !mo_room(1) then return; end;
     send_mo(way.owner, WB, way.seg, way.val, false);
     way.dirty := false;
   end;
-  flushing := false;
+  if TOP_DRAIN & top.count > 0 then
+    flush_drain := top.count;
+  else
+    flushing := false;
+  end;
+end;
+
+rule "block sends map-out beat"
+  top.count > 0 & mo[top.msg[0].dest].count < MO_DEPTH
+==>
+var c : ctrl_t;
+begin
+  c := top.msg[0].dest;
+  mo[c].msg[mo[c].count] := top.msg[0].beat;
+  mo[c].count := mo[c].count + 1;
+  for i : 0..TOP_DEPTH-2 do
+    if i + 1 < top.count then top.msg[i] := top.msg[i+1]; end;
+  end;
+  top.count := top.count - 1;
+  undefine top.msg[top.count];
+
+  -- drain counts reach zero with the last beat counted
+  if adv_drain > 0 then
+    adv_drain := adv_drain - 1;
+    if adv_drain = 0 then clear_busy(); end;
+  end;
+  if flush_drain > 0 then
+    flush_drain := flush_drain - 1;
+    if flush_drain = 0 then flushing := false; end;
+  end;
 end;
 
 rule "core reset"
@@ -692,6 +846,14 @@
   wrote_handover := false;
   busy := false;
   flushing := false;
+  adv_drain := 0;
+  flush_drain := 0;
+  fenced := false;
+  fence := 0;
+  undefine top;
+  top.count := 0;
+  undefine update_queue;
+  update_queue.count := 0;
   for c : ctrl_t do
     synced[c] := false;
     sync_due[c] := true;
@@ -842,7 +1004,7 @@
 
 rule "firmware moves the bucket"
   fw_phase = F_ADVANCING & fw_restore = 0 & !wr.active & !busy & pointer = 1
-  & mo[owner_of(fw_epoch, 0)].count = 0
+  & fw_wait = 0
 ==>
 var old_owner : ctrl_t;
 var new_owner : ctrl_t;
diff -ruN a/model/run.sh b/model/run.sh
--- a/model/run.sh
+++ b/model/run.sh
@@ -17,16 +17,16 @@
   fi
 done
 
-# Build one model, or a variant with one constant changed
+# Build one model, or a variant with some of its switches false
 build() {
-  local name=$1 source=$2 constant=$3
+  local name=$1 source=$2 constants=$3 threads=${4:-1}
   local text="$out/$name.m"
   cp "$source" "$text"
-  if [ -n "$constant" ]; then
+  for constant in $constants; do
     sed -i "s/^\(  $constant *: *\)true;/\1false;/" "$text"
     grep -q "^  $constant *: *false;" "$text"
-  fi
-  rumur --threads 1 --deadlock-detection stuck --output "$out/$name.c" "$text"
+  done
+  rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$text"
   cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
 }
 
@@ -58,9 +58,17 @@
 # Message protocol
 # ----------------------------------------------------------------------------
 if [[ " $models " == *" protocol "* ]]; then
-  build l2p_protocol "$root/model/l2p_protocol.m"
+  build l2p_protocol "$root/model/l2p_protocol.m" "" 4
   check l2p_protocol
 
+  # Without the fence an UPDATE of the old owner can be decided after the rewrite
+  build l2p_protocol_no_fence "$root/model/l2p_protocol.m" UPDATE_FENCE
+  refute l2p_protocol_no_fence "map written to a controller that does not hold the bucket"
+
+  # Release 1.0 also clears busy with beats still in the top
+  build l2p_protocol_release_1_0 "$root/model/l2p_protocol.m" "TOP_DRAIN UPDATE_FENCE"
+  refute l2p_protocol_release_1_0 "map written to a controller that does not hold the bucket"
+
   build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
   refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"
 
